=================================
R27 Top built by the current flow
=================================

The top was built from synthesis on (commit f95af92, every stage on
fourteen threads) against the routed band of R25, whose views it read from
synthesis on, so that its database holds that band's abstract. The run
tried together the fixes of R24: the tree estimated with the kit's
correlated clock wire, wide clock drivers split, SRAM pins buffered at
their channel mouths, band clock pins padded on the extracted routes,
routed repair with the placement source for changed nets, and a last
round in the shift mode. The RTL has the epoch sum registered a cycle
ahead. The band's answers to commits and staging writes, the engine's
start-block check and the band's start-flag fix came later and are not in
this run. The stages took::

    synth 151 s, floorplan to pdn 12 s, place_global 129 s, place_detail 1,233 s
    cts 655 s, route_global 283 s, route_detail 2,942 s

Placement ended at +0.155 ns setup and +0.062 ns hold (R23: +0.088 and
+0.133 ns), with 7,686 flops, 155 more than R23 for the registered sums.

The tree split six observables clock roots of 16 loads (12 buffers), held
the register tree back by one buffer and padded the band pins to within
0.1 ns at slow, put the SRAM advances at 0.519 to 0.574 ns on its estimate,
and inserted 3,142 hold buffers. It ended at -0.263 ns setup (TNS -2.14
ns) and +0.008 ns hold. Global route ended at -0.686 ns setup on
``u_time_base.pps_due``, the PPS compare that the registered sums left as
the time base's deepest path, and -0.299 ns hold on scan inputs behind the
split observables clocks, with no overflow.

The first routed round read -2.25 ns setup on the extracted routes (code
store bank 1's address pins), added one pad buffer on each band's
``core_clk`` pin, buffered 9 detour drivers and 22 SRAM pins at their
channel mouths, and repaired setup from -1.417 to +0.068 ns and hold from
-0.060 to +0.050 ns (98 design-repair, 15 setup and 78 hold buffers) before
routing every net again. Band 3's ``smp_clk`` pin stayed 0.188 ns late,
which the pads cannot correct.
The first round took 3,055 s, two antenna rounds included. The second
round (``route_mend``, 1,214 s) read -0.85 ns setup and -0.14 ns hold on
the new routes, found every band clock pin within 0.1 ns at slow except
band 3's ``smp_clk`` (+0.156 ns, late), buffered 3 detour drivers and 7
SRAM pins, and repaired to +0.060 ns setup (28 buffers, 8 resized, 15 pin
swaps) and +0.051 ns hold (16 buffers) before routing 3,362 nets again
with no router marker. The last round (``route_ports``) timed the shift
mode on the extracted routes, found hold at 0.00 ns on three SRAM data
pins and added 3 buffers.
