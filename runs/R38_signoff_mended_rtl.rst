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

Band ECO
--------

The band's kit-update ECO was built from this band. Its sign-off run
(``signoff run -j 4 --record signoff/chm_band_eco.toml``) failed on slew
at slow, and the ECO's own final timing (``eco_final_violators.rpt``) had
read the same two pins::

    FAIL  electrical   25 of 28 items passed, 1674 s
        fail slew/func/slow_1p08V_125C: 2 pins over; worst wire14932/A 2.604 ns (at most 2.507), _149430_/Y 2.603 ns (at most 2.507)
    SIGNOFF FAIL chm_band_eco (not signed off): 29 passed; failed: electrical

The ECO's repair had read no slew violation after its design repair. The
net is the 470 um wire from an ``a221oi_1`` to a repair buffer, which reads
over the updated slow corner's limit only once routed and extracted. The
top's ECO already took repair rounds on its extracted routes
(``eco/fix.tcl``). The band now takes one such round before its mend,
with its SPEF read again after each repair step (commit 768697f). On
the extracted routes the round read 2 slew violations. It gave each of
the two ``a221oi_1`` drivers a ``buf_8`` beside it, sized up one register
that was near its limit, and routed 1,422 nets again with 0 router
markers. Its extraction read setup +0.206 ns and hold +0.035 ns with no
slew or capacitance violation. The sign-off run then ended::

    SIGNOFF PASS chm_band_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... cell_area_um2=9.3437e+05 ... power_mw=72.736 ... setup_slack_ns=0.20573 hold_slack_ns=0.029907 ...

This run took the testbench of commit 768697f, whose resets run has the
two cases that catch the sequencer's ``active_q`` and the sample-live
flag's second stage without their resets. Its mutant draw caught both
(``test=resets``) and left the replica's code state, the holding-set
clock gate and the second LFSR's step in memory-code mode, all three
listed as survivors in the README. It caught 28 of 30 and 19 of 20.
The band's own sign-off run above used the earlier testbench.

The band's sign-off run was also repeated by ``make signoff`` with the
same band databases. It gave the same figures and SIGNOFF PASS.

Top
---

The top's stages took::

    synth 251 s, floorplan to pdn 12 s, place_global 191 s, place_detail 1,327 s
    cts 571 s, route_global 245 s, route_detail 1,991 s, route_eco 2,810 s
    route_mend 1,456 s, route_ports 1,317 s, route_fix 1,562 s
    route_fix2 1,407 s, route_last 1,531 s, final 270 s

The first routed repair stopped at its first step, because on this tree
the core clock needed no held-back buffer at the tree stage, and the step
required one (``core_clk has no held-back buffer at its root``). The step
now adds the first one at the root net when the band pins are late, and
otherwise only reports them (commit 684618d). On these routes the core
clock's band pins were early (-0.296 to -0.475 ns at slow) and were
padded, and the sample clock's were within the limit.

``signoff run -j 14 --record signoff/chm_top.toml`` failed four checks::

    FAIL  size         1 of 2 items passed, 13 s
        fail cells: 42063 cells (at most 42000), buffers and ties aside; 28000 planned
    FAIL  crossings    8 of 10 items passed, 140 s
        fail unlisted/func: 3 crossings with no [[crossing]] entry: u_apb.hold_readonly (apb_clk) to u_apb.time_readonly (core_clk), u_apb.hold_select[1] (apb_clk) to u_apb.time_select[1] (core_clk)
    FAIL  slack        62 of 63 items passed, 399 s
        fail setup/func/slow_1p08V_125C: -0.05056 ns (at least 0), dump_channel[8]$_DFF_PN0_/Q to u_observables.lost_new_q[2]$_DFF_PN0_/D; 1 of 19083 endpoints miss
    FAIL  clocks       32 of 33 items passed, 609 s
        fail port_skew/func/slow_1p08V_125C/core_clk: 0.59809 ns (at most 0.5), u_observables.obs_tdata[22]$_DFFE_PN0P_/CLK at 3.451, mean 2.853; 14 of 78 port registers over

Electrical (28 of 28), bench, equivalence, power, macros and routing
passed. The causes and the changes made for them are listed below.

- Size. The mend added a 38-bit shaped sum, its tripling over two
  stages, the delay taps' mean and a second code error at the top.
  The mean now keeps the pair's first tap in its own register, and the
  code error is loaded in the preparation state, which leaves every read
  of either register unchanged (commit 791437b). Synthesis then gives
  41,644 logic cells, and ``signoff run --only size`` passes on that
  netlist. The top's bench passes 17 of 17 through the sign-off command.
- Crossings. ``hold_select`` and ``hold_readonly`` are held APB
  registers like the others, and were missing from the qualified entry.
  The top ECO's entries still described the crossing before the mend.
  Both configurations now list the same entries (commit 192fd41).
- Port skew. The tree stage's new split of far clock loads, added for
  the band, put 84 of its 100 buffers at the top ahead of clock buffers
  (two of them at the roots of both trees), so each such subtree came one
  buffer later. Both clkbuf_leaf buffers of the 14 late port registers hung
  from one of them (``clkbuf_far_29``). At the top the split now takes
  only the tree's sinks, and the band's split is unchanged (commit
  736b891). This change of the tree stage makes the band's stages from
  the tree on run again, and they are expected to equal this run's.
- Setup. The one path into ``u_observables.lost_new_q[2]`` missed by
  0.051 ns. It was not treated on its own, because the tree and the
  synthesized netlist it ran on both change.

Because the RTL changed, the top, the band's stages from the tree on and
both ECO levels are built again in run R39. This run leaves the top, the
top ECO and the project's own checks unsigned. ``runs/signoff.csv``
holds this run's band rows and its band ECO rows. Its top rows are from
this run's failing ``--record``. Its top ECO rows are still release
1.0's.
