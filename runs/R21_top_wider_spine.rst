=============================
R21 Top with a wider spine
=============================

Run R19 left the top's global route with overflow past the store, and R20
showed that the placement density was not the cause. Counting the placed
R19 nets by their pin boxes gave the demand: 1,000 to 1,250 nets cross
each horizontal cut through the store (y = 793 to 1,759 um) and the loop
state, almost all of them between logic north and south of it, against
about 600 tracks in the two 68 um columns and on TopMetal1 over the SRAMs.
The columns beside the store were therefore widened to 300 um, and the die
around the unchanged bands with them (commit 9bd239a): 4784.16 x
3417.12 um, with a spine of 1,390.16 um once the east column aligns its
straps. A variant with 420 um columns (5027.52 x 3591.00 um) was placed
beside it on the same netlist to bracket the width.

Both were placed and given their trees. A five-iteration global route with
congestion allowed, on the placed databases::

    variant       placement setup   hold      overflow (5 iterations)
    R19 (68 um)   +0.046            +0.166    85,685
    300 um        +0.259            +0.132    1,825
    420 um        +0.049            +0.168    236

The full route stage with the band's layer adjustments (0.65 on Metal2,
0.50 on Metal3) did not converge on either: the 420 um variant ended
after 50 iterations with 568 overflow (GRT-0116). All of it was
horizontal, where the store's 80 um pin channels open into the columns.
The same probe on the 300 um tree with 0.30 on Metal2 and Metal3 left
225 overflow against 3,049, so the top keeps more of its lower layers.
With that, the 300 um variant's stage ended with 309 overflow after 50
iterations, again only at the four channel mouths::

    Metal3         1584565        328134           20.71%             6 /  0 / 93
    Metal4         1550014        178884           11.54%             2 /  4 / 19
    Metal5         2048996        205016           10.01%             9 /  0 / 196
    TopMetal1         289255         19367            6.70%             1 /  0 /  1
    Total          6756981        965350           14.29%            18 /  4 / 309

Each channel carries the address and data pins of two banks, about 280
nets, and at its mouth offered about 280 horizontal tracks. The channels
were made three halos (120 um) tall (commit a7dc2d7).

With 120 um channels the top was placed and given its tree again (eight
threads), and the route stage converged after 12 extra iterations::

    placement     setup +0.088 ns, hold +0.133 ns, 47,197 cells, 835,651 um2
    clock tree    setup +0.070 ns, hold +0.018 ns, 51,148 cells
                  band clock pins balanced within -0.097 to +0.016 ns (slow), +0.015 to +0.076 ns (fast)

    Metal2         1284863        214042           16.66%             0 /  0 /  0
    Metal3         1584794        249534           15.75%             0 /  0 /  0
    Metal4         1549867        146451            9.45%             0 /  0 /  0
    Metal5         2048309        130018            6.35%             0 /  0 /  0
    TopMetal1         289255         17332            5.99%             0 /  0 /  0

Timing on the global routes was poor: setup -7.763 ns (TNS -215.4 ns) and
hold -2.443 ns at the store's address pins. The channels' middle 40 um,
which no halo covers, held 3,300 cells after the repairs (1,570 sg13g2_buf_2,
761 tie cells and 175 flops), and the buses between the two channels and
the bands detoured round them. One bank address net, driven by an
sg13g2_buf_8 in the lower channel, reached the upper channel with 0.74 pF
and 4.6 ns of slew. The routed repair therefore also repairs setup at the
top. Blocking the channels entirely is not a cure by itself, because the
tie cells of the banks' unused inputs then stand outside and their nets
run the length of the channel.

Detailed routing (commit e64cc08, fourteen threads) took 2,904 s. It
started from 38,280 violations, mostly Metal2 shorts and spacing, reached
0 after nine iterations, and two antenna rounds followed (134 nets, then
16). Two nets still broke the antenna rule after the second round, and the
router's final report holds 0 markers::

    Total wire length = 5992538 um.
    Total number of vias = 449578.
    router markers: 0

The picture of the routed top (``doc/images/chm_top_routed.png``) is drawn
from this database by ``scripts/layout_picture.py``, with the band's
abstract.

The routed repair read the extracted routes at setup -12.22 ns and hold
-1.98 ns. It buffered 72 detour drivers, and design repair added 74
buffers and resized 50 cells, which left setup at -4.987 ns on 286
endpoints. Setup repair on the routed wires resized 129 cells and swapped
35 pins and ended at -0.982 ns (TNS -40.9 ns) on 65 endpoints, the store's
read registers (``u_code_store.bank_rdata_q``) among them; it could not
buffer the bank owner selects (RSZ-0075). Hold repair took 3,294 buffers to
reach +0.050 ns, and their legalization moved cells by 7.7 um on average
(351.7 um at most), so 14,303 nets were routed again::

    0* |  0 |   0 | 0 | 0 |  0 | +0.0% | -4.987 | -63.3 | -138.3 | 286 | u_code_store.g_bank[2].u_bank.u_macro/A_ADDR[4]
    final |  0 | 129 | 0 | 0 | 35 | +0.0% | -0.982 | -34.1 | -40.9 |  65 | u_code_store.bank_rdata_q[85]/D
    final |  0 | 3294 | 0 | +0.3% | 0.050 | 0.000 | scan_out[5]

The incremental global route of those nets was still running in maze
routing (``updateDirtyRoutes``, one thread) 45 minutes later, so the
routed repair, fill, the GDS merge and the top's sign-off run were not
reached in this run.

The project's checks on the routed database (``CHECK_STAGE=route_detail``)::

    PASS  outline                die 4784.16 x 3417.12 um, aspect 1.400 (1.4)
    PASS  channels               u_band0-u_band1 40.00 um with 82 cells, u_band2-u_band3 40.00 um with 0 cells (at most 40 um)
    PASS  keep-out               598.02 um square: 0 cells, 0 shapes below TopMetal2 {}
    PASS  pin sides              apb south 87, core south 2, time south 2, observables south 35, test south 170, samples west 27; wrong:
    OPEN  IR drop                top no build/signoff/chm_top/report.json, band 0.0975833333333361% (PASS run) (1.5% each, 3% together)
    scan_flush: PASS chm_top: 84 of 84 chains flushed at their database length, 0 failed
    reset_x: PASS chm_top: 5 of 5 control outputs known in 23964 samples after reset, 0 failed

The floorplan check on the new global placement passes as well (outline,
keep-out, pin sides, SRAM and band orientation, 7,531 of 7,531 flops in
chains of at most 411, routing layers).

Not done: the routed repair, the top's GDS and its sign-off run, flat
timing on extracted parasitics and the IR split. The store's channels need
their cells kept to the tie cells and the bank registers, or their buses
kept off the channels' middle, before the top's timing can close.

