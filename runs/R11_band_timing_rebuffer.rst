==================================================
R11 Band rebuffered for timing after repair_design
==================================================

R10 showed that the gain of timing-driven placement came from its
rebuffering of every net for slack, not from the net weights. The detailed
stage now takes that step once, after repair_design: the new buffers are
unplaced, and an incremental global placement runs timing driven with one
reweighting point and its changes kept. Its timing step strips every
buffer and buffers each net again for its slack::

    [INFO GPL-0100] Timing-driven iteration 1/1, virtual: false.
    [INFO GPL-0101]    Iter: 1, overflow: 0.102, keep resizer changes at: 1, HPWL: 2194199768
        final |     -0.0% |    5455 |     5410 |         0
    [INFO GPL-1001] Global placement finished at iteration 0

Placement stops after that step. A trial without the timing step,
in which the incremental placement spread the converged placement again
(overflow 0.10 up to 0.79 and back), left 585 endpoints failing by up to
2.770 ns before repair, against 656 and 3.976 ns without any second
placement. The rebuffering keeps no slew or capacitance margin (one
fanout of 10 and five SRAM outputs over 0.06 pF in a trial), so
repair_design runs once more with the stage's margins; it added 17
buffers. Detailed placement then moved no cell more than 51.9 um.

No endpoint failed after that, so repair_timing had nothing to do::

    setup WNS (slow)                0.962 ns
    setup TNS (slow)                0.000 ns
    hold WNS (fast)                 0.091 ns
    cells                           43249
    utilization                      56.3 %

    u_carrier.phase_carry/D         7.80    6.83    0.96 (MET)
    u_correlator.word_b_i[35]/D     7.84    6.79    1.06 (MET)
    u_replica.lfsr_a[14]/D          7.87    6.76    1.11 (MET)

The global placement is that of R08 (the same database), so the floorplan
and scan target check still passes at 52.5%. Beside the timing report,
slew, capacitance and fanout were checked on the placed band. The only
violation is ``scan_en``, whose port drives all 6,437 scan-enable pins
without a buffer (64.5 ns against 2.51 ns), as it already did at R07,
because port buffering and repair both skip a net that case analysis holds
at 0. The detailed stage takes 222 s and the whole band, from synthesis,
under ten minutes. The timing step is due at once (100% overflow) and
placement stops at any overflow under 90%, so that the top, whose placement
starts near 47% overflow, takes the same single step (R12). The band gave
the same database as with the first setting tried (the step at 30% and a
stop under 30%).

No path fails, so the RTL needs no new register stage for this netlist.
The cones with the least slack are listed below for the RTL changes to
come, with their logic levels (buffers not counted). A gate level costs
0.2 to 0.3 ns at the slow corner here, so about four more levels use up
any of them. The replica's LFSR update is the cone that the three-chip
generator extends, with a third end-of-code compare ahead of the LFSR
select.

===============================  ===============================  ========  =========
Endpoint                         Start                            Levels    Slack (ns)
===============================  ===============================  ========  =========
u_carrier.phase_carry            u_carrier.phase_low[2]           19        +0.96
u_correlator.word_b_i, word_b_q  u_carrier.wiped_valid            19        +1.06
u_replica.lfsr_a, lfsr_b         u_replica.gen_chip               11 to 17  +1.12
u_sequencer.error_source_q       u_sequencer.complete_blocks[1]   19        +1.16
u_replica.g_lane[*]              u_replica.sub_phase[0]           19        +1.46
===============================  ===============================  ========  =========

The figures of R07, R09 and this run are these, with the failing
endpoints before repair_timing.

=======  ========  ========  ========  ======  ===========  ===========
Run      WNS (ns)  TNS (ns)  Hold      Cells   Utilization  Before
=======  ========  ========  ========  ======  ===========  ===========
R07      -0.910    -29.98    +0.092    82,284  53.2%        -3.407, 690
R09      +0.021    0.000     +0.091    43,360  56.4%        -3.976, 656
R11      +0.962    0.000     +0.091    43,249  56.3%        none
=======  ========  ========  ========  ======  ===========  ===========

Not done: clock tree, routing and extraction, so hold is with ideal clocks
and the SRAM clocks 0.5 ns early, and no congestion figure exists. The
gain rests on the timing step of OpenROAD's placer, whose rebuffering
shows in the stage log as a table of removed and inserted buffers; a tool
update that drops it would show there first.
