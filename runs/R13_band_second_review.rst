============================================
R13 Band placed with the second review's RTL
============================================

The band's RTL now has the three-chip code generator, chip-counted
integrations with the boundary taken per lane from the replica, the
start-block check of rate updates and the count alignment after a reset.
It was synthesized and placed at commit a8fcf77 with the flow of R11 and
one change: the placement stages leave ``scan_en`` and ``test_mode`` free
(their functional case analysis removed, their paths into the sample
clock's registers left out), so that the scan enable gets a buffer tree.
Before that change the port drove every scan flop through one buffer, at a
slew of 64.5 ns.

A first placement with the free ports but without the false paths failed
by 3.746 ns on ``scan_en`` into the ring's ``smp_clk`` registers, a path
that exists in no sign-off mode. With the paths left out::

    setup WNS (slow)                0.821 ns
    setup TNS (slow)                0.000 ns
    hold WNS (fast)                 0.091 ns
    cells                           46169
    flip-flops                       6478
    utilization                      57.1 %

    u_replica.epoch_sub[31]/D                7.88   7.06   0.82 (MET)
    u_replica.g_lane[3].position[13]/D       7.86   6.96   0.90 (MET)
    u_replica.epoch_chips[0]/D               7.86   6.92   0.94 (MET)

The rebuffering step replaced 6,743 buffers by 6,894, and no rebuffer
chain was left. No slew, capacitance or fanout violation remains at
placement. The band's synthesized netlist has 82,068 cells, 43,781 of them
ABC's buffers, which are left out of the sizing, so the band is 1634.40 x
1228.50 um and the die 4323.84 x 3088.26 um. The floorplan and scan target
check passes on its global placement::

    PASS  utilization            52.4% of 1460414 um2 (target 52 +- 1)
    PASS  scan chains            6478 of 6478 flops, longest 427 (at most 500, one domain each)

==========  ========  ========  ========  ======  ===========
Run         WNS (ns)  TNS (ns)  Hold      Cells   Utilization
==========  ========  ========  ========  ======  ===========
R11         +0.962    0.000     +0.091    43,249  56.3%
R13 first   -3.746    -276.6    +0.091    46,179  57.1%
R13         +0.821    0.000     +0.091    46,169  57.1%
==========  ========  ========  ========  ======  ===========

Not done: clock tree, routing and extraction, so hold is with ideal clocks
and the SRAM clocks 0.5 ns early.
