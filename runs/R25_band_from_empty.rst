==================================
R25 Band rebuilt from an empty build
==================================

The band was built again from an empty ``build/`` by the current scripts
(commit 9cc0a79, the RTL of 0802a28 with the band's answer to each
commit), every stage on eight threads, to see whether the scripts changed
since R18 (tree, global and routed repair) still give a band that signs
off. The stages took::

    synth 205 s, floorplan to pdn 10 s, place_global 73 s, place_detail 146 s
    cts 150 s, route_global 144 s, route_detail 1,925 s, route_eco 930 s
    final 126 s, views 46 + 43 + 48 s                   about 65 minutes

The tree with the kit's correlated clock wire gave 733 hold buffers (756
in R18) and SRAM advances of 0.476 to 0.575 ns on its own estimate. Global
route ended at +0.180 ns setup and +0.023 ns hold with no overflow. The
extracted route read -0.30 ns at slow, from a weak register driving a
detour::

    u_sequencer.stream_valid/Q (sg13g2_sdfrbpq_1)   0.326 pF, 2.04 ns slew, 1.71 ns
    ... 14 cells ...
    u_replica.epoch_sub[31]/D                         slack -0.296 ns

The routed repair buffered 9 detour drivers, that register among them,
inserted 9 design-repair and 104 hold buffers, and routed 1,882 nets again
with no violation left. It repaired no setup in the band, so the final
band read::

    setup -0.088 ns (TNS -0.173 ns) at slow, hold +0.039 ns at fast
    cells 110,813, cell area 913,919 um2, utilization 62.6%
    insertion core_clk 1.278 / 0.864 / 0.626 ns, smp_clk 0.829 / 0.557 / 0.404 ns (slow / typ / fast)

The clock report (``scripts/clock_report.tcl`` on the final band) failed
on one SRAM::

    core_clk   slow  mean 1.631 ns  (budget 1.75 ns)
    u_state.u_macro/A_CLK  slow  advance 0.403 ns  under 0.450
    other advances 0.496 to 0.554 ns at slow

The band's sign-off run was stopped before it ended, since the band was
to be built again. The top's run R27 reads this band's views.

Two fixes followed (commits 905f732 and d156ace): the routed repair now
repairs setup in the band as at the top, and the SRAM taps aim at 0.6 ns
(at least 0.55 ns on the tree's estimate), inside the window of 0.45 to
1.2 ns, because routing moved the state SRAM's advance by 0.07 ns.
