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

The three rounds took 3,055, 1,214 and 1,096 s, and the final stage 235
s. The final stage's own extraction read -0.096 ns setup at slow (TNS
-0.115 ns) and +0.045 ns hold at fast, against -0.714 ns and -0.029 ns in
R23.

Sign-off
--------

The full ``signoff run`` with ``--record`` (fourteen jobs) gave the items
below within 19 minutes. Its DRC, LVS and levels checks had not ended 45
minutes in, when this record was written, so the run reached no verdict
and wrote no figures to ``runs/signoff.csv``. The band's own sign-off run,
which the levels check reads, did not exist for the band of R25::

    PASS  macros      the database holds the routed band's abstract (R23: failed)
    OPEN  slack       setup -0.096 ns at slow on 4 endpoints, time_count to pps_due; hold met in every mode
    OPEN  clocks      clock slew 450 ps at typical on 16 observables register pins; port skew passes (R23: 0.558 ns)
    OPEN  electrical  A_DIN[39] of bank 1 0.604 ns (0.595), A_DOUT of banks 0 and 1 68.8 and 65.5 fF (64)
    FAIL  antenna     one clock net at ratio 308.8 on Metal2
    PASS  bench, equiv, gatesim, crossings, structure, placement, grid, parasitics, corners,
          exceptions, constrained, sdc, power, routing, coverage, mutants, rtl, ir, lock,
          design, size (IR drop 0.13% VDD, 0.12% VSS)

The clock report on the final top (``scripts/clock_report.tcl``) read::

    core_clk mean 2.560 ns at slow (budget 3.2 ns), port spread 0.440 ns
    band core_clk pins -0.015 to +0.060 ns, smp_clk +0.040 to +0.153 ns (band 3 over 0.1 ns)
    SRAM advances 0.371 to 0.552 ns at slow (bank 0 under 0.45 ns)

The band clock pins that led the top's routed registers by 0.33 to 0.64 ns
in R23 are within 0.06 ns on ``core_clk``. Flat timing was not run, since
the band of R25 has no sign-off outputs.

What remains, each in ``signoff/pending``: the PPS compare of the time base
(the next RTL change, with this report as its reason), two SRAM outputs and
one SRAM input that reached their limits on the last routes, the
observables clock slew, one antenna, the advance of bank 0 (the taps now
aim at 0.6 ns) and band 3's late ``smp_clk`` pin.
