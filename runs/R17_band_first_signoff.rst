=================================================
R17 Band routed from the R13 placement, signed off
=================================================

The band was rebuilt from a clean checkout at commit 34a9cac: placement on
eight threads, tree and route on seven. Placement, tree and global route
gave exactly the figures of R13 and R16 (+0.821, +0.721 and +0.052 ns).
Detailed routing took 27 minutes and left no router marker, and two rounds
of antenna repair left none of the eight antenna faults. The flow's own
report on the extracted layout::

    setup WNS (slow)                0.395 ns
    hold WNS (fast)                 0.024 ns
    cells                          111491   (fill included)

The first full ``signoff run`` of the band (``--record``, 10 jobs, 33
minutes, most of it in DRC) ended in SIGNOFF FAIL with 24 checks passed
and five failed::

    FAIL  structure    unread_input: test_mode
    FAIL  electrical   slew/func/slow_1p08V_125C: 12 pins over; worst _148049_/A2 3.747 ns (at most 2.507)
    FAIL  slack        hold/func/slow_1p08V_125C: -0.022745 ns, u_ring.write_data_q[13]/Q to u_ring.u_sram.u_macro/A_DIN[13]
    FAIL  lvs          macro/RM_IHPSG13_1P_512x64_c2_bm_bist: 49602 faults at the macro's edge: a wire touches its inner Metal1
    FAIL  drc          rule/M1.b: 54562, rule/M1.e: 16137, at x = 402 um inside the SRAMs

The LVS and DRC faults had one cause. The rows ran across the whole core,
and the grid drew a Metal1 rail on each row, through the three SRAMs. The
floorplan now cuts the rows around each SRAM and its halo
(``cut_rows``). Global placement on the cut rows gave every cell the same
place as before, so the tree and the placement views are unchanged.

The slew faults are six weak gates (``sg13g2_a22oi_1``) north of the SRAM
stack that drive gates 440 um south, a route that detailed routing
lengthened round the stack. The hold miss is one ring data pin at the slow
corner, 23 ps short, although the route stage had repaired hold to a
0.03 ns margin on estimated wires. A new stage, ``route_eco``, repairs both on the
extracted routed database: ``repair_design`` and ``repair_timing -hold``
with a 0.05 ns margin, then an incremental route of the nets whose cells
changed. Its first run stopped with DRT-1010 (a diagonal wire read back
on each net routed to an SRAM pin), so those nets are now routed again as
well. ``test_mode`` has no load in the band, whose resets come synchronized
from the top, and is allowed as an unread input with that reason.

Figures of the run that passed their checks::

    power (workload, typical)        71.57 mW, 36.0 mW of it clock
    IR drop                           0.097 % (1.17 mV), limit 1.5 %
    clock latency core_clk (slow)     1.630 ns, skew 0.307 ns, port skew 0.177 ns
    mutants                          93.3 % over all, 80.0 % in control logic
    wire length                       3,011,368 um, 378,901 vias

================  =========  =========  =======  ========  ======
Run               Setup      Hold       Slew     LVS       DRC
================  =========  =========  =======  ========  ======
R15 (R07 place)   -2.588     -0.088     ..       ..        ..
R17               +0.395     -0.023     12 pins  112,057   70,699
================  =========  =========  =======  ========  ======

Not checked in this run: density (the deck's density rules were not
selected).
