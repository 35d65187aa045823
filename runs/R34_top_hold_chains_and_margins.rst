==================================================================================
R34 The epoch compare off the hold chains, a capacitance margin, and the top's ECO
==================================================================================

R34 and R35 start from R33's build (the same machine; every stage
database of R32 kept up to ``route_ports``, and ``route_fix`` and
``route_fix2`` of R33a) and rerun only the top's last routed round,
``route_last``, and its final stage, whose inputs changed by content.
Stages ran on their pinned thread counts (fourteen at the top); the
process trees were held to cores by ``taskset`` so that sign-off runs
and the ECO could share the fifteen cores.

R34: setup-critical loads moved up their hold-buffer chains
------------------------------------------------------------

R33b's top missed setup by 0.054 ns at slow on
``u_time_base.time_count[2]`` to ``u_time_base.epoch_due``. A probe on
its final database with the final SPEF showed where the time went: the
register's output passed eleven ``hold*`` buffers (1.29 ns at slow)
before the 48-bit epoch compare, and four more further down the path.
Those eleven serve the scan input of ``u_time_base.epoch_offset[1]``,
whose clock arrives 0.44 ns later at fast; hold repair had put them on
the register's net ahead of every load. The compare's own pins had
+0.58 ns of hold slack at fast, so they did not need the delay.

``flow/tcl/hold_bypass.tcl`` moves each load pin below 0.2 ns of setup
whose net a hold buffer drives to a net further up its chain, as far as
its hold slack at fast, less the difference in earliest arrival between
the two drivers, keeps 0.1 ns, with the new driver within 60 um.
``route_last`` runs it on the extracted routes just before the round's
design repair, and routes the nets that it changed with the round's
other nets. The same probe, before any routing, moved three pins and
read the worst setup at +0.15 ns.

Commit dbcb1a0 on R33's stage databases::

    route_last 603 s, final 206 s
    hold bypass: _52739_/A1 setup -0.044 ns, hold +0.757 ns, moved from net16482 to _14563_ (0.052 ns earlier at fast)
    hold bypass: _52722_/B setup +0.060 ns, hold +0.583 ns, moved from net17328 to net17611 (0.436 ns earlier at fast)
    hold bypass: place8815/A setup +0.162 ns, hold +0.254 ns, moved from net17748 to _38542_ (0.078 ns earlier at fast)
    hold bypass: 3 of 10 load pins below +0.2 ns setup on hold-buffer nets moved up their chains
    route_fix: after repair: worst slack max 0.15, min 0.05; router markers: 0

``signoff run -j 6 --record signoff/chm_top.toml`` (cores 8 to 14, 37
minutes) then read setup +0.027 ns and hold +0.052 ns, and ended::

    SIGNOFF FAIL chm_top (not signed off): 28 passed; failed: slack, electrical
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _57593_/Y 301.4 fF (at most 300)
    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

DRC, LVS, mutants and the levels check passed. The pending row was
removed (89cb3cf).

The capacitance miss: ``_57593_`` is an ``sg13g2_inv_1`` whose net runs
650 um to a ``nor3_1`` by the code store's bank 2. The flow's extraction
read it at 258 fF before the round and 264 fF after; sign-off reads the
kit's nominal extraction rules at the slow corner with every capacitance
times 1.12 (its corners note), which gives 301.4 fF with the pins. The
round's design repair does not act on such nets: it found 79
capacitance violations at its 20% margin and repaired none (``Resized
0, Buffers 0``), as the driver cells are ones the flow does not use for
new cells. So any net between 89% and 100% of its limit in the flow's
reading can fail sign-off.

R35: drivers near their limits sized up
---------------------------------------

``flow/tcl/drivers.tcl`` (moved from the ECO scripts) now finds every
driver above a share of its own Liberty capacitance limit, and every pin
above that share of its slew limit (0.5952 ns on the SRAMs' inputs, the
library default on the cells, a band pin only when it breaks its view's
limit), and sizes each one's driver up to the next drive of its
function, or gives it a buf_8 beside it where the kit has none.
``route_last`` runs it at 85% after the SRAM outputs. Commits 9e1be42
and eb84f79 (the first stopped at once on a missing procedure, eb84f79
restored it)::

    route_last 1,414 s (cores shared with a sign-off run), final 176 s
    hold bypass: the same 3 of 10 load pins moved
    drivers: 45 pins over or near their limits
    37 drivers sized up (inv_1 to inv_2, buf_2 to buf_4, sdfrbpq_1 to sdfrbpq_2),
    4 given a buf_8 (o21ai_1 and a21oi_2 drivers)
    route_fix: after repair: worst slack max 0.15, min 0.05; 3,276 nets routed again; router markers: 0

``signoff run -j 6 --record signoff/chm_top.toml`` (cores 9 to 14, 48
minutes, the ECO running beside it) at 89cb3cf ended::

    SIGNOFF PASS chm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    setup/func/slow_1p08V_125C  +0.029 ns, obs_tready to u_observables.obs_tdata[10]
    hold/func/fast_1p32V_m40C   +0.032 ns, u_tracking.sram_write_data[1] to the loop-state SRAM's A_DIN[1]
    removal, worst              +0.187 ns at fast (func), +0.270 ns (capture, shift)
    electrical                  28 of 28
    port skew at slow           core_clk 0.373 ns, smp_clk 0.494 ns, apb_clk 0.207 ns; clock slew 91 ps at typical
    drop                        VDD 0.188 %, VSS 0.131 %
    mutants                     28 of 30 (2 proved equivalent) and 18 of 20 (survivors 14, 28, 103, 108)
    drc                         590 main rules, 0 markers; lvs and levels pass
    figures                     379.43 mW, cell area 1,127,640 um2, wire 6.322 m

It wrote its fourteen figures to ``runs/signoff.csv``.

The project's own checks on R35's top (``CHECK_STAGE=final``, two
threads each, beside the ECO)::

    flat_timing: PASS: setup and hold met in every mode at slow and fast
      func slow setup +0.043 ns, hold +0.033 ns; func fast hold +0.032 ns;
      capture and shift slow hold +0.033 ns, fast +0.032 ns; 0 unannotated nets
    scan_flush: PASS chm_top: 84 of 84 chains flushed at their database length, 0 failed
    reset_x: PASS chm_top: 5 of 5 control outputs known in 23964 samples after reset, 0 failed
    check_layout: every target met (outline 1.400, channels 40.00 um with 119 and 1 cells,
      keep-out 0 cells and 0 shapes below TopMetal2, pin sides, IR drop top 0.188% and band 0.104%)
    clock report: every clock has a tree, every SRAM its advance (0.575 to 0.964 ns at slow)
      and every band pin its balance (-0.071 to -0.016 ns at slow)

``make handoff-chm_top`` then wrote the top's hand-off views from this
database (GDS, netlist, SPEF of each corner, SDC of each mode).

Top kit-update ECO on R35's top
-------------------------------

``make chm_top-eco`` (fourteen threads on nine cores, the band's ECO
databases of R33 kept with ``make -o``) ran the committed ECO scripts on
R35's signed-off top. The ECO's own extraction reads, step by step (setup
WNS at slow and hold WNS at fast, the flow's nominal extraction):

==========================  ========  ========  =====  ===========  ================  ================
Step                        Setup     Hold      Slew   Capacitance  band code_* in    band code_* out
==========================  ========  ========  =====  ===========  ================  ================
signed off, kit rules       +0.031    +0.032    0      0            +0.682            +0.500
signed off, updated rules   -0.229    -0.001    ..     ..           +0.249            +0.076
routed (one ECO route)      -0.245    -0.028    10     4            -0.245            ..
first repair round (fix)    -0.148    +0.021    5      2            +0.126            +0.253
second round (fix2), final  -0.008    +0.046    0      1            +0.156            +0.200
==========================  ========  ========  =====  ===========  ================  ================

The band code paths, which the plan expects to absorb the raised
capacitance first, lose 0.43 ns (inputs) and 0.42 ns (outputs) of setup
with the updated rules before any change.

- Swaps (``swap.tcl``): 20 ``sg13g2_buf_1``, 3,070 ``sg13g2_inv_1`` and
  1,764 ``sg13g2_a22oi_1`` replaced, none left; no delay cell was present.
- Repair (``repair.tcl``): 3 SRAM outputs above 90% buffered; setup and
  hold repaired to +0.05 ns with no slew or capacitance violation on the
  estimates; 6,904 cells swapped, resized, moved or new.
- Global route (``groute.tcl``, adjustment 0.05): 16,821 nets routed
  again (14,798 wires removed), 19 extra rounds, 0 cells over capacity.
- Detailed route (``route.tcl``): three antenna rounds, 0 router markers.
- First repair round (``fix.tcl``, commit 7b56dc0): 8 of 63 load pins
  moved up their hold chains; 8 SRAM outputs buffered; 12 SRAM inputs
  near their slew limit given a buffer beside the pin (up to 1.27 ns
  against 0.5952 ns before, behind ``buf_16`` drivers); 27 drivers sized
  up and 7 given a buf_8; 211 hold buffers (201 endpoints below the 0.05
  ns margin); 3,603 nets routed again; three antenna rounds; 0 router
  markers. An earlier start of this round, without the SRAM input
  buffers, was stopped during its route once its repair had left 6 slew
  violations on the estimates.
- Mend, final and the level's checks: no net in pieces;
  ``banned cells: none``; ``frozen: 9 macros, 325 pins, die and core
  compared, 0 differ``.

``signoff run -j 7 --record signoff/chm_top_eco.toml`` on that database
(commit d316fbf, cores 8 to 14) read::

    FAIL electrical: slew at slow on two antenna diodes' inputs 2.906 ns (at most 2.507) and two more pins;
         capacitance place13360/X 675.3 fF and fanout19925/X 602.5 fF (at most 600);
         slew at fast on bank 1's A_DIN[52] 0.398 ns (at most 0.38, the SRAM's fast view)
    FAIL slack: setup -0.148 ns at slow, dump_channel[7] to u_observables.lost_new_q[2]
           (a buf_8 driving 0.54 pF of routed wire and a buf_16 driving 0.42 pF to one D pin)

It passed frozen (0 changes of ports, pins, pin order, outline, logic and
clock tree), DRC (590 rules, 0 markers), LVS, the levels check, IR drop
(0.142% VDD, 0.132% VSS) and mutants (28 of 30, 18 of 20): 29 passed,
``SIGNOFF FAIL chm_top_eco``; 382.66 mW. Its figures went to
``runs/signoff.csv`` and were replaced by the next run's.

A second round (commit f6059cd, ``fix2.odb``) runs the same script on
the first round's routes, as the top's own flow does with ``route_fix2``.
It ran in a copy of the ECO folder, which then took the folder's place,
so that the first round's sign-off run could go on beside it::

    hold bypass: 2 of 6 load pins moved up their chains
    sram outputs: 3 buffered; sram inputs: 4 buffered; drivers: 8 pins, 7 sized up
    84 hold buffers; 3,325 nets routed again; two antenna rounds; router markers: 0
    fixed2 (flow's extraction): setup -0.008 ns (the same dump_channel[7] path), hold +0.046 ns,
      0 slew violations, 1 capacitance violation: bank 1's A_DOUT[35] at 66.4 fF (at most 64)
    mend: no net in pieces; banned cells: none; frozen: 0 differ

The SRAM output at 66.4 fF shows the one step not yet on the 85% rule:
the round buffers SRAM outputs above 90% of their limit, and sign-off's
1.12 times puts any output above 57 fF in the flow over 64 fF.

``signoff run -j 14 --record signoff/chm_top_eco.toml`` on the second
round's database (commit 5c712bb, the scripts of f6059cd) took 28 minutes
and ended::

    SIGNOFF FAIL chm_top_eco (not signed off): 29 passed; failed: slack, electrical
    fail setup/func/slow_1p08V_125C: -0.008305 ns, dump_channel[7] to u_observables.lost_new_q[2], 1 of 18728 endpoints
    fail capacitance/{func,capture,shift}/slow_1p08V_125C: u_code_store.g_bank[1].u_bank.u_macro/A_DOUT[35] 66.42 fF (at most 64)
    hold/func/fast +0.046 ns; removal +0.198 ns at fast
    frozen: 0 changes of ports, pins, pin order, outline, logic and clock tree
    drc 590 rules, 0 markers; lvs passes; drop VDD 0.141 %, VSS 0.132 %
    port skew at slow: core_clk 0.403 ns, smp_clk 0.502 ns, apb_clk 0.212 ns; clock slew 92 ps at typical
    mutants 28 of 30 and 18 of 20; 382.66 mW; cell area 1,160,400 um2

Its figures are in ``runs/signoff.csv``; the two misses are rows of
``signoff/pending`` with their causes. ``make handoff-eco-chm_top`` wrote
the ECO top's views from this database.

Flat timing across the ECO levels (``make flat-timing-eco``, two threads,
the band ECO of R33) ended ``flat_timing: FAIL: 1 of 6 mode and corner
rows miss timing or annotation``::

    func     slow     -0.327    -1.551     0.044     0.000       0 propagated
    func     fast      2.425     0.000     0.026     0.000       0 propagated
    capture  slow     22.804     0.000     0.044     0.000       0 propagated
    capture  fast     27.100     0.000     0.026     0.000       0 propagated
    shift    slow     22.804     0.000     0.043     0.000       0 propagated
    shift    fast     27.100     0.000     0.026     0.000       0 propagated

The worst path runs from ``u_code_store.g_return[0].source_select[2]``
through ``_50782_`` (``nand4_1``), which drives band 3's
``code_rsp_data[58]`` with 0.093 pF at a 1.67 ns slew (1.41 ns), into the
band, whose first buffer then takes 0.53 ns. The top's own sign-off reads
that band pin at +0.156 ns through the band's timing view, whose input
arcs do not follow an input slew that large. The repair rounds hold the
band's input pins to no slew limit but the view's own; a limit on them,
as on the SRAM inputs, is the next step. It is a row of
``signoff/pending``.

Correction (run R37)
--------------------

The flow's extraction is not nominal: ``flow/tcl/parasitics.tcl`` scales
its capacitance per corner as sign-off does, and the flow's and
sign-off's slow SPEF files of R35's top both carry ``*C_UNIT 1.12 PF``.
On the top ECO the flow's extraction read the SRAM output that failed
sign-off at 66.4 fF, as sign-off did (66.42 fF). The 258 and 264 fF
readings above therefore do not come from the flow's extraction of the
final routes; where they came from was not found again. What reads
unscaled is the resizer's Steiner estimate of each net that it changes,
and the 85% rule of ``drivers.tcl`` covers that. The comments in
``drivers.tcl`` and ``route_last.tcl`` that call the flow's capacitance
nominal are wrong and were left, since both files are inputs of the
signed-off top's last stages.

