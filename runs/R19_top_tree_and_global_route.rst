=============================================
R19 Top clock tree and global route attempts
=============================================

The top's stages after placement ran for the first time, against the routed
band's views of R18. The first attempt used the R14 floorplan on four
threads. Its tree had no tap early enough for the band pins, so each band
clock pin got its own branch from the root and the top's tree was held back
behind one buffer (``core_clk``) and eleven (``smp_clk``). Hold read
-0.478 ns at fast (TNS -15.08 ns), on the observables' gated branch against
a register leaf fed through clock repair buffers that the tree builder had
put over the code store and legalization had moved 300 to 440 um. Global
route did not converge: it was stopped at iteration 21 of 50 after
28 minutes, and a copy allowed to finish congested after five iterations
left 110,099 overflow (Metal4 53,414, Metal2 32,202, Metal3 15,003).

The spine of that floorplan is 936.56 um wide, not the 1,004.48 um of the
plan, because the east band column moves west by up to one strap pitch to
continue the west column's TopMetal1 grid. With full 40 um halos the
columns beside the store were 36 um instead of 68 um. The floorplan now
keeps the 40 um halo only on the spine SRAMs' pin edges and 8 um at their
sides, and the channels between the bands are routing channels under soft
blockages. A hard blockage there failed detailed placement after 24 minutes
(DPL-0036 on the sample ports' input buffers at the west edge), so the
blockages are soft. Global placement left 17 and 11 cells in the two
channels, and 103 and 91 stand there after the repairs of detailed
placement.

Second attempt, six threads, commit 8215f06::

    placement        setup +0.046 ns, hold +0.166 ns, 47,453 cells, 23.9 %
    clock tree       668 s, setup +0.047 ns, hold -0.017 ns (TNS -0.021 ns), 52,158 cells
    core_clk: top mean arrival 2.065 ns, band pins wanted at 0.750 ns (slow)
    core_clk held back by 2, band balance slow -0.046 to +0.090 ns, fast +0.015 to +0.101 ns
    smp_clk  held back by 8, band balance slow -0.052 to +0.034 ns, fast -0.060 to +0.018 ns

The tree is now balanced to the bands within 0.1 ns and its hold miss is
17 ps, which the route stage's hold repair would take. Global route again
did not converge and was stopped at extra iteration 20 of 50, 21 minutes
into the stage. The same route with five iterations and congestion allowed gives::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          386131        151892           39.34%             2 /  6 / 31282
    Metal3          698925        229405           32.82%             7 /  2 / 10463
    Metal4          941559        230998           24.53%             1 / 10 / 46323
    Metal5         1274167        140304           11.01%             9 /  1 / 4108
    TopMetal1       184598         47401           25.68%             1 /  5 / 5579
    Total          3485380        800000           22.95%            20 / 24 / 97755

Of the 35,871 overflow in the first 20,000 entries of the congestion report,
20,892 lies on gcells of no capacity over the bands. Summed in 250 um
squares, it covers the whole spine from y = 500 to 2,250 um and the 250 um
of each band beside it, with 700 to 1,700 a square beside the store. The
vertical layers carry 80% of it, so the north-south buses of the spine need
more than the two 68 um columns beside the store and TopMetal1 over it give.
Halving the Metal2 and Metal3 adjustments (0.30, 0.30, 0.10 above) left
77,379 overflow, so the layer settings are not the cause.

The layout targets on the placed top (``check-floorplan-chm_top`` and
``check-layout-chm_top``) pass: outline 1.400, channels 40.00 um, no cell
and no shape below TopMetal2 in the 540.48 um keep-out, every pin on its
side. The scan flush (84 of 84 chains, the bands' stand-ins included) and
the four-state reset run (5 of 5 control outputs known) pass on the placed
netlist. Placing the top again from the same scripts gave the same figures.

Not done: detailed route, extraction, the top's GDS and its sign-off run.
The next floorplan must give the spine more routing room, for example a
spine of the plan's full width or logic moved out of it.
