====================================================
R38 Sign-off build of the mended RTL
====================================================

R38 is ``make -j2 signoff`` from an empty ``build/`` in a clean clone of
the repository, on the RTL that mends four faults after release 1.0: the
shaped-tap windows and their projection, the subcarrier's half-cycle check
against the code (with the carrier's step), the sample-live flags, and the
APB crossing's resets. The clone followed the working branch with ``git
pull --ff-only`` as the RTL settled, and each stage ran again only where
its inputs changed by content.

Band, first build
-----------------

The band's RTL grew by 4,800 um2 of cells (82,602 cells with ABC's
buffers, 6,489 flops, against 81,857 and 6,488). The sizing script would
have widened the band to 1640.64 x 1232.28 um, past the outline frozen with
the RTL, so it now keeps the frozen 1634.40 x 1228.50 um and reports the
derived outline beside it; the band starts at 52.1% in it. Its stages took::

    synth 167 s, floorplan to pdn 7 s, place_global 134 s, place_detail 169 s
    cts 229 s, route_global 134 s, route_detail 1,180 s, route_eco 816 s
    final 132 s, views 59 + 48 + 53 s

The flow's own final report read setup +0.449 ns at slow and hold
+0.036 ns at fast. ``signoff run -j 8 --record signoff/chm_band.toml``
passed every check it reached but one (slack 63 of 63, electrical 28 of 28,
IR drop, power, mutants, gatesim, LVS) and failed clock slew::

    FAIL  clocks       21 of 24 items passed, 716 s
        fail slew/func/typ_1p20V_25C: 260.04 ps (at most 150),
             u_sequencer.state_write_data[35]$_DFFE_PN0P_/CLK; 2 of 6489 pins over

The run was stopped before its DRC and equivalence checks, since the fix
below changes the tree. The register and a leaf buffer hung on a level-8
clock net (``clknet_8_82__leaf_core_clk_regs``) 555 and 593 um from its
buffer, where the tree builder had left them at the tree stage. The tree
stage (``flow/tcl/cts.tcl``) now gives loads more than 500 um from their
driver a buffer of their own at the centre of each group under 100 um
across. At the buffer distance of 300 um the same rule took 123 loads of
this tree (292 to 773 um), most of them well inside the slew limit, so the
threshold is 500 um, which splits 34 loads.

Band, signed off
----------------

With the tree stage changed (commit 0d9c865), the band's stages from the
tree on ran again::

    cts 181 s, route_global 157 s, route_detail 883 s, route_eco 828 s
    final 129 s, views 48 + 41 + 41 s

The flow's own final report read setup +0.403 ns and hold +0.024 ns.
``signoff run -j 8 --record signoff/chm_band.toml`` then ended::

    PASS  clocks       24 of 24 items passed, 401 s
    PASS  drc          3 of 3 items passed, 1574 s
    figures: ... power_mw=72.148 ... setup_slack_ns=0.40332 hold_slack_ns=0.024355 ...
    SIGNOFF PASS chm_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table below compares it with release 1.0's band (run R32, the same
figures in R36).

.. list-table::
   :header-rows: 1

   * - Figure
     - R32 (release 1.0)
     - R38
   * - setup at slow
     - +0.327 ns
     - +0.403 ns (``u_replica.code_frac[0]`` to ``epoch_chips[1]``)
   * - hold, worst corner
     - +0.035 ns
     - +0.024 ns
   * - clock slew at typical
     - 97 ps
     - 99.4 ps (first build: 260.04 ps)
   * - core_clk port skew at slow
     - 0.215 ns
     - 0.326 ns (at most 0.5)
   * - power, workload run
     - 71.44 mW
     - 72.15 mW
   * - cell area
     - 913,853 um2
     - 918,105 um2
   * - static IR drop
     - 0.104%
     - 0.136% (VDD, 1.64 mV)
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 26 of 30, 19 of 20 (bars 85% and 70%)
   * - DRC, LVS
     - clean
     - clean (862 rules)

The mutant draw of this run left two survivors that R32's did not:
``u_sequencer.active_q`` without its reset, and the second stage of the
ring's new sample-live flag without its reset. The first has not been
analysed yet; the second is loaded from the first stage at the first edge
after the core reset, while the third stage holds the flag low.

The band's ECO and the top's placement started after this run and were
running at this record's commit, so it has no top, band ECO or top ECO
result yet, and none of the project's own checks has run on the R38
databases. ``runs/signoff.csv`` holds the band figures of this run's
``--record``; its other levels' rows are still release 1.0's.
