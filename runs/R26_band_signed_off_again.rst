====================================
R26 Band rebuilt and signed off again
====================================

After R25 the band was built again from an empty ``build/`` (commit
d156ace, every stage on eight threads), with the band's answer to each
commit and staging write in the RTL, setup repaired on the routed wires,
and the SRAM taps aiming at 0.6 ns of advance. It ran beside the top's run
R27 at a lower priority, so its stage times are longer than R25's::

    synth 182 s, floorplan to pdn 7 s, place_global 44 s, place_detail 163 s
    cts 208 s, route_global 147 s, route_detail 1,235 s, route_eco 1,673 s
    final 147 s, views 51 + 54 + 73 s

The tree gave SRAM advances of 0.576 to 0.680 ns on its estimate and 362
hold buffers (733 in R25, since the larger advance covers more of the SRAM
input hold). The extracted route read +0.24 ns setup and -0.03 ns hold.
The routed repair found no setup violation, buffered 7 detour drivers and
inserted 9 design-repair and 39 hold buffers. The final band read::

    setup +0.011 ns at slow, hold +0.038 ns at fast (the flow's own extraction)
    cells 111,122, flops 6,488, cell area 915,151 um2, utilization 62.7%
    insertion core_clk 1.272 ns, smp_clk 0.891 ns at slow (view files)

The clock report on the final band passes: ``core_clk`` mean 1.601 ns at
slow against the budget of 1.75 ns, SRAM advances 0.490 to 0.662 ns at
slow (window 0.45 to 1.2 ns).

The full ``signoff run`` with ``--record`` (eight jobs, 45 minutes at the
lower priority) ends in SIGNOFF PASS: 28 checks pass, and lock, frozen,
rebuilt, levels, faults and record are not applicable. The lock was not
compared because the run's checkout had no copy of the locked limits
beside it. The limits files are the locked ones, which CI compares.
Its figures::

    setup +0.011 ns (slow), hold +0.010 ns (worst corner), 0 DRC markers (main and extra rules)
    power 72.02 mW (typical, workload run), IR drop 0.187% (2.25 mV)
    clock latency 1.601 ns, skew 0.290 ns, port skew 0.155 ns, clock slew 124 ps
    cells 81,664 synthesized (38,079 logic), cell area 915,151 um2, utilization 64.5%

The setup and hold margins are thin. The RTL has changed since this run
(the band's start flag, commit 5762e60), so ``make signoff`` builds the band
again.
