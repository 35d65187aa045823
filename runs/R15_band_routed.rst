======================================
R15 Band routed from the R07 placement
======================================

The band's R07 placement (commit 320a588, unchanged at
``build/chm_band/place_detail.odb``) was taken through the new stages
``cts``, ``route_global``, ``route_detail`` and ``final`` with
``make -o chm_band-place_detail chm_band-route NUM_CORES=6``. The ``-o``
keeps the R07 database, which was placed with five threads, so that the
thread count in the stage hashes does not rebuild it. Timing below is
propagated and, after detailed routing, from extracted parasitics with the
capacitance at +12% (slow) and -12% (fast), as signoff extracts it.

Clock tree
==========

Both trees are built with leaves of at most 8 sinks and buffers 300 um
apart, with the clock wires estimated as Metal4 and later routed on Metal4
and Metal5. The SRAM clock pins are taken off the nets before the tree is
built, and each then gets its own buffer on the tree buffer that gives it
the 0.5 ns advance over the registers beside its pins. The sample tree has
no tap early enough for the ring's port A, so its registers were held back
by one buffer below the root. The clock report on ``cts.odb`` (placement
parasitics)::

    clock      corner  mean (ns)   min (ns)   max (ns)
    core_clk   slow        1.684      1.546      2.010
    smp_clk    slow        1.348      1.275      1.542
    core_clk   fast        0.794      0.730      1.075
    smp_clk    fast        0.672      0.609      0.779

    SRAM clock pin                     corner  beside (ns)   pin (ns)  advance (ns) registers
    u_ring.u_sram.u_macro/A_CLK        slow          1.369      0.853         0.515       33
    u_ring.u_sram.u_macro/B_CLK        slow          1.778      1.289         0.488       33
    u_state.u_macro/A_CLK              slow          1.679      1.172         0.507      138
    u_sums.u_macro/A_CLK               slow          1.695      1.220         0.475      139
    u_ring.u_sram.u_macro/A_CLK        fast          0.688      0.473         0.215       33
    u_ring.u_sram.u_macro/B_CLK        fast          0.877      0.683         0.194       33
    u_state.u_macro/A_CLK              fast          0.788      0.576         0.212      138
    u_sums.u_macro/A_CLK               fast          0.796      0.684         0.112      139

Every SRAM meets the 0.45 ns floor of the Malinau-CHM Specification,
Section 5.2, at slow. At fast the advance is 0.11 to 0.22 ns, below the
0.26 ns that the specification expects from scaling, because the taps lie
where the wire share of the delay is larger. This run's report counted every
register as a port register, through the reset and test ports, so its port
columns are left out here. The report now leaves those ports out, and was
not run again on this database.

The band's tree does not reach the 1.0 ns insertion delay of the
Malinau-CHM Specification, Section 8. At 100 um between buffers it was
2.57 ns, and at 300 um with Metal4 wires it is 1.68 ns. Ten buffer levels
of about 0.13 ns each lie between the pin and a register, nine of them in
the binary tree over 5,820 sinks that the tree builder lays out. The top's
tree must be balanced to the measured figure, which the routed Liberty
views carry, or the band's tree must be built with fewer levels.

The report fails on the placed database, whose clocks have no tree (see
the last section).

Global route
============

The first global route stopped in antenna repair, on one thread for 25
minutes, and was stopped. The functional mode holds ``scan_en`` and
``test_mode`` by case analysis, so no repair had buffered them and
``scan_en`` reached routing as one net of 6,439 pins. The stage now lifts
the case analysis for one design repair (1,159 buffers in 7 nets) and sets
it again.

The second global route had no overflow, but setup read -3.245 ns against
-1.018 ns after the tree, and hold -0.382 ns. The worst path ends in an
``sg13g2_xnor2_1`` that drives 0.348 pF with 4.5 ns of slew, on a net from
(141, 1036) to (150, 567) um, that is, from the logic above the ring SRAM
to the logic below the state SRAM. No vertical signal layer crosses the
SRAM stack (Metal2 and Metal4 are blocked over the SRAMs, and Metal5 runs
horizontally), so the route detours about 1.9 mm around it, which placement
parasitics do not show. Design repair with route parasitics (379 buffers in
211 nets) and hold repair (911 buffers) were added after global routing.
The path still ends in such a detour at -1.898 ns::

    u_correlator.word_b_q[79]/D     9.49   11.39   -1.90 (VIOLATED)
      _084219_/Y (sg13g2_xnor2_1)   0.208 pF   2.675 ns slew   1.994 ns

The congestion was below the limit on every layer (Metal2 62.6%, Metal3
59.7%, Metal4 25.8%, Metal5 23.5% of the reduced capacity), so detailed
routing was started.

Detailed route and sign-off
===========================

Fill cells were first placed before detailed routing. The route then
finished clean, but 23 nets broke the antenna rule, and the diodes that
repair added found no free site (DPL-0036), so the 46-minute stage failed
without a database. The stage now writes its database as soon as the route
is clean, runs the antenna rounds, and places the fill cells last. In the
second run the router went from 15,975 markers after its first pass to 0
after its fifth, in 33.7 minutes on six threads, and two antenna rounds
(28 diodes, then one more net) left no violation::

    [INFO ANT-0002] Found 23 net violations.
    [INFO GRT-0015] Inserted 28 diodes.
    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0002] Found 0 net violations.
    [INFO DPL-0001] Placed 113425 filler instances.
    router markers: 0
    Total wire length = 4585587 um.
    Total number of vias = 505457.

The stage took 4,474 s, of which the first route took 2,021 s and each
antenna round 4 to 8 minutes of routing after its pin access. The final
stage (258 s) wrote ``final.odb``, the DEF, the netlist, the constraints and
``final.gds`` (KLayout, merged with the SRAMs' GDS, with only the SRAMs'
empty placeholder cells reported), and timed the extracted layout::

    setup WNS (slow)               -2.588 ns
    setup TNS (slow)             -111.781 ns
    hold WNS (fast)                -0.088 ns
    hold TNS (fast)                -0.243 ns

The routed views, the layout picture, the clock report on the routed
database and the full signoff run were not reached, so the band has no
sign-off verdict yet. The clock report was run on the placed database, and
failed there as it must::

    Error: clock_report.tcl, 57 core_clk has no clock tree (0 buffers below its port)

Figures
=======

The figures at each stage are given below.

=================  ========  ========  ======  ======  =========  ========  =========  ========
Stage              WNS (ns)  TNS (ns)  Hold    Cells   Area um2   Overflow  Wire (mm)  Time (s)
=================  ========  ========  ======  ======  =========  ========  =========  ========
placed (R07)       -0.910    -29.98    +0.092  82,284  1,159,552  ..        ..         ..
clock tree         -1.018    -30.98    +0.020  85,273  1,251,528  ..        ..         1,264
global, no repair  -3.245    -246.2    -0.382  86,818  1,264,185  0         5,821      331
global route       -1.898    -68.87    +0.010  88,069  1,282,064  0         5,821      949
detailed route     -2.588    -111.8    -0.088  88,098  1,282,222  0         4,586      4,474
=================  ========  ========  ======  ======  =========  ========  =========  ========

Setup is at slow and hold at fast. The global-route wire length is the
router's estimate before repair. The detailed route ended with no router
marker and no antenna violation, and its timing is the final stage's, from
extracted parasitics (cells without the fill cells).

Open items
==========

The items below are open.

* The routed views (LEF, Liberty at slow, typ and fast, SPEF per corner),
  the layout picture and the full signoff run were not reached in this
  run. Setup (-2.588 ns) and hold (-0.088 ns at fast) are not met on the
  extracted layout. The [power] sources
  of the signoff configuration wait for the routed DEF or LEF, from which
  ``scripts/feed_points.py`` writes them.
* The band's tree is 1.68 ns at slow against the 1.0 ns of the
  specification (Section 8). The top must be balanced to the measured value.
* Paths that cross the SRAM stack detour about 1.9 mm, and setup at global
  route is -1.9 ns. Placement must keep each path's cells on one side of the
  stack, or the floorplan must leave a routing channel through it.
* ``scan_en`` and ``test_mode`` are first buffered at global route. The
  placement stages should buffer them, since their delay in the shift mode
  is then set only at routing.
* The cell count (88,069) is far above the 30,000 ceiling of the band's
  limits. About 30,000 of the cells are ``sg13g2_buf_1`` left by ABC.
* The clock stage times three candidate taps for each SRAM pin, which takes
  seven of its 21 minutes.
* Metal density fill was not added, since signoff's decks leave density out
  unless asked.
