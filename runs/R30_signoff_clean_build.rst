===================================
R30 Sign-off build on a new machine
===================================

R30 is ``make -j2 signoff`` from an empty ``build/`` at commit 21d1ec0, on
a machine that had replaced the one of R29, with the same pinned thread
counts. The stages of the main levels ran on cores 0 to 13 from the band's
final stage on; the band's kit-update ECO (``make chm_band-eco``, four
threads) ran beside them on core 14 alone, so that it took no core from
the top's fourteen routing threads.

Band
----

The band took::

    synth 180 s, floorplan to pdn 8 s, place_global 29 s, place_detail 126 s
    cts 170 s, route_global 146 s, route_detail 1,183 s, route_eco 857 s
    final 108 s, views 44 + 56 + 49 s

Its final stage read +0.327 ns setup and +0.035 ns hold, and its sign-off
run with ``--record`` ended in SIGNOFF PASS with 29 checks passed and
every recorded figure equal to R28's and R29's, so ``runs/signoff.csv``
did not change::

    SIGNOFF PASS chm_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

The top started once the band's views were written. Its stages took::

    synth 287 s, floorplan to pdn 11 s, place_global 196 s, place_detail 1,579 s

Placement ended at +0.190 ns setup and +0.128 ns hold, as in R28 and R29.
