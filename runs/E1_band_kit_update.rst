======================
E1 Band kit update ECO
======================

The kit update (Malinau-CHM Engineering Change Orders, Section 1) was
taken by ``make chm_band-eco`` on the signed-off band of run R29, the
same database as R28 (setup +0.327 ns, hold +0.035 ns). Every session ran
on four threads beside the top's stages of R29. The steps took::

    signed-off timing 46 + 80 s, swap 3 s, repair 68 s, global route 39 s
    detailed route 66 min (pin access 7 min, first route 16 min, three antenna rounds)
    finish 3.5 min, views 41 + 64 + 70 s, final timing 1.5 min

The swap session counted and replaced the banned instances::

    eco: before sg13g2_inv_1             1266
    eco: before sg13g2_a22oi_1           1089
    eco: sg13g2_inv_1             1266 to sg13g2_inv_2          0 left
    eco: sg13g2_a22oi_1           1089 to sg13g2_a221oi_1       0 left
    eco: 1089 tie cells added

No delay cell and no ``sg13g2_buf_1`` was in the band, since every repair
of the flow had kept them out. Extracted with the updated rules, the
signed-off band lost 0.29 ns on its deepest register path and two pins of
one weak gate went over their slew limit::

    u_replica.epoch_chips[1]/D   slack +0.33 ns (kit rules), +0.03 ns (updated rules)
    _147825_/A2   limit 2.51 ns   slew 2.65 ns   -0.14 (VIOLATED)

On that SPEF, with the swapped gates on it and the tie nets estimated, the
band read -0.49 ns setup. Repair with the banned cells ``dont_use``
inserted 13 buffers for slew and capacitance, 2 for setup and 1 for hold,
and ended at +0.07 ns setup and +0.05 ns hold on its estimate. Of the
8,879 nets routed again, 7,512 were on changed cells, 2 had other pins
than at sign-off, and the rest ran to SRAM or port pins. The global route
had no overflow. The first detailed route left 37 antenna violations, and
the three rounds left 2, 1 and 0. The router ended with no marker.

The finished band, extracted by the flow with the updated rules, is
compared with the signed-off band below.

========================  ============  ============  ============
Figure                    R29, kit      R29, updated  E1
========================  ============  ============  ============
Setup WNS (ns)            +0.327        +0.035        +0.056
Hold WNS (ns)             +0.035        +0.042        +0.026
Slew violations           0             2             0
Cells                     111,218       111,218       111,856
Cell area (um2)           913,853       913,853       928,755
core_clk insertion (ns)   1.250         ..            1.282
========================  ============  ============  ============

The worst hold path is now an input of the sums SRAM
(``u_sums.u_macro/A_DIN[41]``, +0.03 ns), whose net was routed again. The
port groups keep 2.07 ns or more of setup slack. ``banned-cells-chm_band``
finds none on the ECO band, ``check-frozen-chm_band`` finds the SRAMs,
pins and outline unchanged, and the abstract's feed points equal
``signoff/chm_band.power.toml``.

The first sign-off run of the ECO band (``signoff run
signoff/chm_band_eco.toml -j 4``, 58 minutes) passed 28 checks, among them
slack (setup +0.056 ns, hold +0.026 ns), electrical, frozen (6 of 6),
antenna, routing, DRC and LVS, at 72.01 mW. It failed two::

    FAIL  parasitics   slow_1p08V_125C: 1 of 49503 loaded nets have no or partial parasitics (unrouted or open?): _010456_
    ERROR record       runs/signoff.csv has no row for chm_band_eco: run once with --record, and commit it

The net ``_010456_`` was routed again by the ECO, and its extracted
network left out the ``B_N`` pin of ``_080363_`` (``sg13g2_nor2b_2``),
whose branch read as a piece of its own at every corner. The flow's own
extraction shows the same net as partly annotated. Routed again alone, the
net got the same wire and the same fault, so the mend step now gives such
a pin a buffer of its own (``mend_buffer_015261``) and routes the changed
nets again. After it the final band has no loaded net extracted in pieces
and the same timing. The record check fails until a run with ``--record``
writes the ECO band's figures.

The second sign-off run, on the mended band, ended in 54 minutes::

    PASS  parasitics   3 of 3 items passed
    PASS  slack        63 of 63 items passed      setup +0.056 ns, hold +0.026 ns
    PASS  frozen       6 of 6 items passed
    ERROR record       runs/signoff.csv has no row for chm_band_eco
    SIGNOFF FAIL chm_band_eco (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Every check of the ECO band passes but record, which needs one run with
``--record``. The top's ECO was not run, since the top of R29 had not
finished.

A third run, with ``--record`` and eight jobs from the project's main
checkout, where the locked limits are compared, ended in 39 minutes in
SIGNOFF PASS and wrote the ECO band's figures to ``runs/signoff.csv``::

    PASS  lock         1 of 1 items passed
    PASS  slack        63 of 63 items passed      setup +0.056 ns, hold +0.026 ns
    PASS  frozen       6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS chm_band_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO band is signed off. Its power is 72.01 mW and its cell area
928,755 um2.
