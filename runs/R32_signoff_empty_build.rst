=========================================
R32 Sign-off build from an empty build
=========================================

R32 is ``make -j2 signoff`` from an empty ``build/`` at commit 1dc4916,
on a machine that had replaced the one of R31, so that no stage database
of R30 or R31 was left. Every stage ran on its pinned thread count. While
band work and top stages ran side by side, the band's process trees were
held to cores 12 to 14 and the top's to cores 0 to 11; the top had all
fifteen cores otherwise. A CI run (three threads, cores 12 to 14) ran
beside the band's first stages.

Band
----

The band took::

    synth 128 s, floorplan to pdn 6 s, place_global 25 s, place_detail 115 s
    cts 141 s, route_global 123 s, route_detail 1,062 s, route_eco 648 s
    final 80 s, views 33 + 30 + 29 s

Its final stage read +0.327 ns setup and +0.035 ns hold with 111,218
cells, as in R28 to R30. The sign-off run with ``--record`` took 2,724 s
on three cores and ended::

    SIGNOFF PASS chm_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote the same fourteen figures to ``runs/signoff.csv`` as R30 (setup
+0.327 ns, hold +0.035 ns, 71.437 mW, cell area 913,850 um2), so the
file did not change.

Band kit-update ECO
-------------------

``make chm_band-eco`` started from R32's signed-off band once its
sign-off run had ended, on four threads held to three cores, and took 79
minutes (detailed route 61 of them). It replaced the same 1,266
``sg13g2_inv_1`` and 1,089 ``sg13g2_a22oi_1`` as run E1 and ended with
E1's figures: setup +0.056 ns, hold +0.026 ns, 111,856 cells, cell area
928,755 um2. Its own checks printed::

    banned cells: none in chm_band
    frozen: 3 macros, 312 pins, die and core compared, 0 differ
