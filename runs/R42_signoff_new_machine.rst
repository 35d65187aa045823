==============================================================
R42 Sign-off build with Metal4 kept clear over the top's SRAMs
==============================================================

R42 builds every level again from an empty build folder in a clean clone
on a new machine, on the RTL of 3527343, because R41's databases were not
kept. Its one flow change against R41 is at 8bbf07f: the top's grid stage
draws a Metal4 obstruction over each SRAM after pdngen
(``flow/tcl/pdn_top.tcl``), since R41's detailed route of the top did not
converge on signal wires laid in the gaps between the SRAMs' Metal4
supply stripes (R41 record). The band's stages do not read that script.

The band was built with ``make chm_band-views`` under ``taskset -c 0-7``,
and ``make -j2 signoff`` under ``taskset -c 0-14`` was started in the same
clone at 8bbf07f once the band's views existed; it keeps every stage by
its hash.

Band
====

The band's stages repeat R41's, on eight threads beside nothing else:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS at slow (ns)
     - Hold WNS at fast (ns)
   * - synth
     - 126
     - ..
     - ..
   * - place_global, place_detail
     - 24, 118
     - ..
     - ..
   * - cts
     - 142
     - +0.670
     - +0.008
   * - route_global
     - 119
     - +0.089
     - -0.011
   * - route_detail
     - 952
     - ..
     - ..
   * - route_eco, final
     - 639, 99
     - +0.230
     - +0.050
   * - views (slow, typ, fast)
     - 44, 35, 33
     - ..
     - ..

The band's sign-off run ended in SIGNOFF PASS (29 checks, recorded), and
every figure that it wrote to ``runs/signoff.csv`` equals R41's, so the
file is unchanged::

    figures: synth_cells=83310 cell_area_um2=9.2287e+05 power_mw=72.419
             setup_slack_ns=0.22966 hold_slack_ns=0.049862
    SIGNOFF PASS chm_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant survivors are R41's: code_state (0), the holding-set clock
gate (8) and memory_code in the LFSR pair (98).

CI (``bash .ci/run`` in a clean clone at 14bd934, empty HOME, NUM_CORES=7
on cores 8 to 14 beside the band's route and sign-off run) passed 10 of
10 steps in 31.3 minutes.

Metal4 obstruction over SRAMs
=============================

An obstruction that covers the SRAM grid's Via4 arrays could hold the
detailed route on markers that it cannot mend. That was tried on the
band's global-route database of this run, outside the build: a Metal4
obstruction over each of the band's three SRAMs (which carry the same
SRAM grid as the top's), then ``detailed_route -droute_end_iter 1`` on
six threads (6 min 41 s). Of the 3,041 markers after its second
iteration, two name the obstruction, both with a signal net whose guide
global route had laid over an SRAM before the obstruction existed; none
pairs the obstruction with VDD or VSS. The band itself is built without
the obstruction.

The band's kit-update ECO then ran every script of ``eco/eco.mk`` on
R42's band, and its sign-off run ended in SIGNOFF PASS (30 checks,
recorded), again with every figure equal to R41's::

    figures: cell_area_um2=9.3917e+05 power_mw=73.041
             setup_slack_ns=0.07689 hold_slack_ns=0.010485
    SIGNOFF PASS chm_band_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The band's own checks on its final database (``make -k scan-flush-chm_band
reset-x-chm_band check-layout-chm_band clock-report-chm_band
CHECK_STAGE=final`` on three threads) passed: 16 of 16 scan chains
flushed at their database length, 7 of 7 control outputs known after
reset, every layout target met (starting utilization 52.8%, IR drop
0.165%), and the clock report::

    clock      corner  mean (ns)   min (ns)   max (ns)    ports  port spread    from mean
    core_clk   slow        1.616      1.439      1.918      265        0.070        0.041
    smp_clk    slow        1.137      1.089      1.299        7        0.178        0.162

    SRAM clock pin                     corner  beside (ns)   pin (ns)  advance (ns) registers
    u_ring.u_sram.u_macro/A_CLK        slow          1.148      0.490         0.658       33
    u_ring.u_sram.u_macro/B_CLK        slow          1.582      1.071         0.511       33
    u_state.u_macro/A_CLK              slow          1.665      1.095         0.569      138
    u_sums.u_macro/A_CLK               slow          1.694      1.010         0.684      139

Top, first pass (8bbf07f)
=========================

``make -j2 signoff`` ran the top's stages beside the band's sign-off run
and the band ECO:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - synth
     - 214
     - ..
   * - floorplan, scan, pdn
     - 1, 1, 5
     - "pdn: Metal4 obstructions over 5 SRAMs"
   * - place_global, place_detail
     - 189, 1,082
     - ..
   * - cts
     - 499
     - SRAM advances 0.574 to 0.678 ns at slow
   * - route_global
     - 146
     - 0 overflow (11.92% of the resources used); setup -0.505 ns
       (TNS -10.79), hold -0.012 ns, as in R41

The detailed route's markers after each iteration were 35,482, 14,279,
13,549, 1,919, 1,687, 1,675, 1,633, 1,569, 1,560, 1,523, 1,407, 1,052,
763 and 491 (R41: 24,799, 15,035, 14,289, 2,447, and 1,723 after the
sixth). From the tenth iteration on each took 5 to 15 minutes on about
five busy threads, because the markers lay in a few clusters.

A copy of its first six iterations on the same global-route database, on
eight threads outside the build with a marker report after each iteration,
gave the same counts. After the sixth, the 1,675 markers were 989 on
TopMetal1, 436 on Metal5, 229 on Metal4 and 18 on Metal2, nearly all
(1,648) at x 2,000 to 2,800 um and y 1,000 to 1,600 um (over code-store
banks 1 and 2) and y 2,000 to 2,200 um (over the loop-state SRAM). On
TopMetal1, 542 spacing markers and 347 shorts lie between two signal nets
and 100 between a signal net and VDD or VSS; 474 of the spacing markers
are gaps of 0.64 um between wires on neighbouring tracks. TopMetal1 wires
are 1.64 um wide with a spacing of 1.64 um, so two neighbouring tracks of
the technology's 2.28 um pitch cannot both hold a wire, and global route
had counted every track. Of the Metal5 markers, 406 are between two signal
nets, at the same places. 111 Metal4 markers are signal wires on the new
obstruction over the banks. The nets are the code store's A_ADDR and A_DIN
nets driven by placement-repair buffers in the other bank pair's pin
channel (for example ``place8933``, a buf_8 at y 1,009 um, driving bank
2's A_ADDR[2] at y 1,488 um), which cross two banks on TopMetal1.

At 4f53fff the top's TopMetal1 tracks lie at 3.28 um, the legal pitch,
so that global route sees the real capacity; the detailed route of the
first pass was stopped in its 15th iteration, and the top's stages run
again from the floorplan with ``make chm_top-route`` in the same clone.

Before the second pass, the change was tried outside the build on the
first pass's tree-stage database, with the TopMetal1 track grid replaced
by one at 3.28 um: ``route_global.tcl`` and then ``detailed_route
-droute_end_iter 8`` on eight threads. Global route had no overflow, and
the detailed route's markers after each iteration were 35,380, 14,858,
13,515, 407, 29, 18, 11, 11 and 1.

Top, second pass (4f53fff)
==========================

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - floorplan, scan, pdn
     - 1, 1, 6
     - ..
   * - place_global, place_detail
     - 149, 990
     - ..
   * - cts
     - 516
     - ..
   * - route_global
     - 316
     - 0 overflow (12.66% of the resources used, TopMetal1 5.49% of
       165,818 against 10.15% of 287,583 in the first pass); setup
       -0.537 ns (TNS -12.64), hold -0.021 ns, 60,324 cells

The detailed route repeated the trial's counts and went on to 0 markers
after its 12th iteration (35,380, 14,858, 13,515, 407, 29, 18, 11, 11, 1,
1, 1, 0), and its first antenna round from 3,596 markers to 0 in seven
iterations.

The top's later stages, each on fourteen threads with nothing else
running:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Router markers at the end
   * - route_detail (route, two antenna rounds, fill)
     - 1,273
     - 0; one net still over the antenna rule after the second round
   * - route_eco, route_mend, route_ports
     - 1,535, 1,129, 877
     - 0, 0, 0
   * - route_fix, route_fix2, route_last
     - 766, 473, 726
     - 0, 0, 0
   * - final
     - 181
     - ..

route_fix2's own reading after its repair was setup +0.12 ns and hold
+0.05 ns. The flow's final report reads setup -0.185 ns (TNS -3.32) and
hold +0.052 ns: it reads the SDC before the SPEF, so its port budgets
count from registers chosen on unextracted timing (open item in the
README). The final top has 470,715 instances with fill, 8,910 flip-flops
and 1,139,334 um2 of cell area (17.8% of the placeable area).

The top's sign-off run (``signoff run -j 14 --record signoff/chm_top.toml``,
started by hand in the clone at c9201d7 once ``make chm_top-route`` had
ended, as the ``signoff-chm_top`` target would run it) ended in SIGNOFF
PASS (30 checks, recorded in ``runs/signoff.csv``)::

    setup/func/slow_1p08V_125C 0.12867 ns (at least 0), dump_channel[5]$_DFF_PN0_/Q to u_observables.lost_new_q[3]$_DFF_PN0_/D
    hold/func/slow_1p08V_125C 0.25156 ns (at least 0), u_tracking.sram_write_data[49]$_DFF_PN0_/Q to u_tracking.u_state.u_macro/A_DIN[49]
    slew/func/slow_1p08V_125C 0 pins over; worst u_code_store.g_bank[2].u_bank.u_macro/A_DIN[20] 0.5048 ns (at most 0.5952)
    drop/VDD 0.34533 % (at most 1.5), 4.14 mV at clkbuf_8_56__f_core_clk_regs (1948.56, 1731.75)
    drop/VSS 0.12367 % (at most 1.5), 1.48 mV at clkbuf_8_97__f_core_clk_regs (2428.08, 1560.75)
    deck ran 590 KLayout rules (0 markers); the kit's extra rules were not run
    figures: synth_cells=53921 cell_area_um2=1.1393e+06 power_mw=381.63
             setup_slack_ns=0.12867 hold_slack_ns=0.051713
             clock_skew_ns=0.728 port_skew_ns=0.381 clock_slew_ps=86.2
    SIGNOFF PASS chm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The mutant draw caught 28 of 30 (2 others proved equivalent) and 18 of 20
in control logic; the survivors are R35's and R41's: 15, 30, 103 and 108.
The top's kit-update ECO (``make chm_top-eco``, fourteen threads) and the
top's own checks with flat timing (two threads) were started beside each
other once the sign-off run had ended.

Flat timing across both levels (``make flat-timing``, on the sign-off
runs' netlists and extractions) passed::

    mode     corner setup_wns setup_tns  hold_wns  hold_tns unannot clocks
    func     slow      0.128     0.000     0.060     0.000       0 propagated
    func     fast      2.353     0.000     0.050     0.000       0 propagated
    capture  slow     23.166     0.000     0.060     0.000       0 propagated
    capture  fast     27.038     0.000     0.050     0.000       0 propagated
    shift    slow     23.166     0.000     0.060     0.000       0 propagated
    shift    fast     27.038     0.000     0.050     0.000       0 propagated
    flat_timing: PASS: setup and hold met in every mode at slow and fast

The top's scan flush on its final netlist passed (84 of 84 chains flushed
at their database length). The top's four-state reset run, layout check
and clock report were still running at the commit that records this, and
the top ECO was in its first steps; neither is read here.
