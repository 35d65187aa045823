=====================================================
R43 Diodes beside the band and SRAM inputs of the top
=====================================================

Cause
=====

The top's final GDS built at e4686b2 from a clean checkout (R42's flow),
read whole with the gates inside the bands and the SRAMs, had seven band input nets over the antenna limit
of the technology LEF, all ``code_rsp_data`` bits from the code store:
486, 429, 274, 259 and 255 on Metal4 for ``u_band1/code_rsp_data[63]``,
``u_band3/code_rsp_data[51]``, ``u_band2/code_rsp_data[63]``,
``u_band0/code_rsp_data[63]`` and ``u_band3/code_rsp_data[25]``, 243 on
Metal3 for ``u_band0/code_rsp_data[58]`` and 240 on Metal4 for
``u_band1/code_rsp_data[36]``, against 200. That reading counts a driver
or diode only from the metal that joins it. Sign-off's antenna check and
the flow's ``check_antennas`` passed on the same layout, since the band's
abstract and the SRAMs' LEFs give their input pins no gate area, and the
kit's own antenna deck passes most of them, since it lets a driver that
only a higher metal joins protect the whole net.

Change
======

- e97a38d: ``flow/tcl/pin_diodes.tcl`` puts an ``sg13g2_antennanp`` just
  outside the macro's edge beside each band and SRAM input that a signal
  net drives (clock pins left out), in the first rows past the SRAM halos.
  The top's global route stage calls it before global routing, beside the
  diodes that it already put at the gates that the bands drive, and
  every routed repair round (``route_fix``, ``route_fix2``,
  ``route_last``, and the top ECO's fix rounds) calls it again for a pin
  whose net has no diode within 25 um of that point.
- e97a38d: ``scripts/antenna_strict.sh`` runs a run-time copy of the kit's
  antenna deck with that counting on a whole GDS (``make
  antenna-strict-chm_top``, in the own checks; the ECO top's in
  ``own-checks-eco``), after a probe layout that it must fail.

A trial of ``add_pin_diodes`` on the top's global placement of this run,
legalized, found 2,168 band and SRAM input pins and gave each a diode.
Legalization moved 148 of the new diodes by more than 10 um, at most
17.8 um, along the dense SRAM pin rows, and a second call on the
legalized database added none.

Build
=====

The machine was new and the build folder empty, so every level was built
again from main at e97a38d in ``/work/main``. This machine kind ran the
same stages about 1.8 to 2.4 times slower than R42's (band ``final`` 174 s
against 99, ``views`` 61 against 35 on the same eight threads with nothing
else running). The band's ``route_detail`` and ``route_eco`` shared the
cores with a CI run for part of their time.

Band
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synth, place_global, place_detail
     - 200, .., 212
   * - cts, route_global
     - 332, 282
   * - route_detail, route_eco
     - 2,162, 1,398
   * - final, views (slow, typ, fast)
     - 174, 61, 82, 92

The first make was stopped during the band's placement and started again
once the top's stage list named the new script, so the band's
place_global time was not kept. The band's flow does not read the new
script, and its final report equals
R42's: setup +0.230 ns at slow, hold +0.050 ns at fast.
``make signoff-chm_band`` (eight threads, beside the top's placement)
ended in SIGNOFF PASS, 29 checks, with every recorded figure equal to
R42's::

    figures: bench_pass_cycles=68 synth_cells=83310 cell_area_um2=9.2287e+05 power_mw=72.419
             setup_slack_ns=0.22966 hold_slack_ns=0.049862
    SIGNOFF PASS chm_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - synth
     - 261
     - ..
   * - floorplan, scan, pdn
     - 3, 4, 15
     - ..
   * - place_global, place_detail
     - 274, 2,093
     - ..
   * - cts
     - 1,012
     - setup +0.188 ns, hold -0.794 ns before the routed repairs
   * - route_global
     - 618
     - 168 port diodes, 573 diodes at the gates that the bands drive,
       2,168 pin diodes; 0 overflow (12.76% of the resources used);
       setup -0.538 ns (TNS -12.27), hold -0.022 ns, 61,918 cells
       (R42: -0.537 ns, -0.021 ns)
   * - route_detail
     - 2,925
     - 0 markers after 9 iterations (37,154, 15,063, 13,846, 382, 23, 9,
       7, 7, 0); antenna rounds from 105 nets to 7 and 1, which later
       rounds repair as in R42
   * - route_eco
     - 4,198
     - 0 router markers; beside the antenna check's run for most of its
       time
   * - route_mend
     - failed after 1,724
     - GRT-0232 (routing congestion too high) in the incremental global
       route, after 1,462 hold buffers (688 endpoints, worst -0.422 ns at
       ``scan_out[64]``) and a legalization that moved 3,299 cells by up
       to 251.6 um; 8,543 nets were to be routed again

Antenna rules on the routed top
===============================

``flow/tcl/finish.tcl`` wrote a GDS from ``route_detail.odb`` in a scratch
folder (four threads, 292 s, the band's final GDS and the kit SRAMs
merged as in the ``final`` stage), and ``scripts/antenna_strict.sh`` ran on
it on six threads beside the top's ``route_eco`` stage (3,029 s)::

    items by rule: Ant.b_Metal3 2, Ant.b_Metal4 4, Ant.b_Metal5 4, Ant.b_TopMetal1 4, Ant.b_TopMetal2 4
    gate (2621.920 1009.850) in chm_top: ratio 210.7, over 200 from Metal3; m1 1, m2 1, m3 204, m4 5, m5 0, tm1 0, tm2 0: stands (up to 220)
    gate (2621.920 1011.320) in chm_top: ratio 210.7, over 200 from Metal3; m1 1, m2 1, m3 204, m4 5, m5 0, tm1 0, tm2 0: stands (up to 220)
    gate (1002.985 1102.040) in chm_band: ratio 200.0, over 200 from Metal4; m1 2, m2 5, m3 187, m4 5, m5 0, tm1 0, tm2 0: stands (up to 220)
    gate (1002.100 1100.570) in chm_band: ratio 200.0, over 200 from Metal4; m1 2, m2 5, m3 187, m4 5, m5 0, tm1 0, tm2 0: stands (up to 220)
    gates over 200: 4, of which 4 up to 220; failing items: 0
    antenna_strict: PASS chm_top_route_detail

No band or SRAM input net is listed. The two top items are the n and p
gates of one input of ``_51277_`` (``sg13g2_nand2_1``, placed at
2621.28, 1009.26), on a net of the top's own logic; the input was not
traced further. Its input A's net carries a diode from the router's
antenna repair (``ANTENNA_229``). The band's item lies in the band's own
cell, so it stands in each of the four bands: the flop
``u_correlator.word_b_q[38]`` at (1000.32, 1099.98) in the band's final
database. The same check on the band's final GDS alone
(``scripts/antenna_strict.sh build/chm_band/final.gds chm_band chm_band``,
six threads, 1,119 s, beside the top's ``route_mend``) lists that one item
and nothing else, so it is the band's own net and passes there too. The
report's number format was changed from whole numbers to one decimal
after this run, and the listing above was made again from the same
report with it.

This is a reading of an intermediate stage: the routed repair rounds that
follow route their changed nets and the macro nets again, so the final
top has to be read again (``make antenna-strict-chm_top``).

State at the end of the session
===============================

The top stopped in ``route_mend``: its incremental global route gave up
with GRT-0232, where R42's ``route_mend`` on the layout without the pin
diodes passed. The cause was not looked into before the session's end:
no congestion report is written when the router stops, and no picture of
the stage was made. One reading to test first is that the 2,168 pin
diodes fill the rows beside the bands' east edges and along the SRAM pin
rows, where the hold buffers of the band and SRAM paths are placed, so
that legalization pushed buffers up to 251.6 um away; it rests only on the
legalization's figures above. The top's later stages, its sign-off run,
the own checks on the final top, the top ECO and its sign-off, and flat
timing did not run on R43.
