==================================================
R22 Top with its SRAM clock buffers at the mouths
==================================================

Run R21 left the top routed with its routed repair unfinished. This run
first took that repair on again from R21's routed database (commit
74e8e25 plus the repair's changes of 2595660): the cells that the repairs
left alone were locked while the new ones were legalized, and every net
was to be routed again, since a global route of the whole top took under
three minutes where R21's incremental one had not ended in 95. The repairs
did as in R21 (72 detour drivers, setup -0.982 ns, 3,294 hold buffers).
With 57,601 cells locked, the legalizer moved the 3,579 new and resized
cells by 103 um on average (436 um at most), since the channels beside the
SRAM pins that the hold buffers were meant for had no room, and wire length
grew by 5%. The global route of the result had not converged after 47
extra iterations (40 minutes) and was stopped.

Cause of the hold buffers
-------------------------

The worst hold paths of R21's extracted routes all end on a bank's
address pins, and the margin goes into the SRAM's library hold time, not
into the data path::

    sram_clk_3_buf/X (sg13g2_buf_16)   cap 0.71 pF               1.32 ns
    u_code_store.g_bank[1]...A_CLK     slew 2.18 ns   wire 0.86  2.18 ns
    library hold time                                             1.99 ns
    slack                                                        -1.76 ns (fast)

Each SRAM clock pin has a branch buffer of its own, hung on an early tap
of the tree (Malinau-CHM Specification, Section 8; design review B4). The
tree stage put that buffer at its tap. For bank 1 the tap stood in the
channel of banks 2 and 3, so its wire ran round two banks to the pin
(0.80 pF at slow); bank 0's buffer stood in the same wrong channel, bank
2's above the loop state and the loop state's 1,420 um below its SRAM.
No clock layer crosses a macro vertically, so a wire reaches a clock pin
only along the channel in front of it, from the macro's left or right
side.

The tree stage now puts each top SRAM's buffer at the mouth of its
channel, just outside the nearer side of the macro and level with the
channel, and ranks the taps by the route through that mouth
(``sram_mouth`` in ``flow/tcl/sram_clock.tcl``); the band keeps its
buffers at their taps. The top's tree was built again on R21's placement
(two threads), and a probe routed both trees globally without repair and
read the slew at each SRAM clock pin (worst over the corners)::

    SRAM clock pin                     R21 tree   mouths
    u_code_store.g_bank[0] A_CLK       0.827 ns   0.072 ns
    u_code_store.g_bank[1] A_CLK       1.264 ns   0.053 ns
    u_code_store.g_bank[2] A_CLK       0.366 ns   0.052 ns
    u_code_store.g_bank[3] A_CLK       0.067 ns   0.090 ns
    u_tracking.u_state A_CLK           1.514 ns   0.082 ns
    setup / hold before repair         -0.81 / -1.50 ns   -0.79 / -0.42 ns

Each SRAM keeps its advance (0.513 to 0.656 ns at slow, from the tree's
own estimate). After the tree::

    clock tree    setup +0.069 ns, hold +0.013 ns, 50,194 cells, 938,658 um2

The route stage (four threads) converged after 12 extra iterations with
no overflow, and its repairs ended at setup -0.837 ns (TNS -20.9 ns) and
hold +0.021 ns with 452 hold buffers, against -7.763 ns and -2.443 ns in
R21, where hold repair had stopped short of its margin::

    Metal2         1284863        213200           16.59%             0 /  0 /  0
    Metal3         1584794        247013           15.59%             0 /  0 /  0
    Metal4         1549867        146218            9.43%             0 /  0 /  0
    Metal5         2048309        129175            6.31%             0 /  0 /  0
    TopMetal1         289255         16937            5.86%             0 /  0 /  0
    cells 52,201, cell area 957,023 um2, wire length 6,617,073 um (global)

Detailed routing (fourteen threads, 2,131 s) started from 33,862
violations and ended with 0 router markers.

The routed repair (commit 2595660, fourteen threads, 2,728 s) read the
extracted routes at setup -0.91 ns and hold -0.25 ns, against -12.22 ns
and -1.98 ns on R21's routes. It buffered 36 detour drivers, design repair
added 62 buffers and resized 29 cells, setup repair on the routed wires
resized 19 cells and swapped 34 pins to reach +0.054 ns by its own
estimate, and hold repair took 1,457 buffers to reach +0.050 ns::

    0* |  0 |  0 | 0 | 0 |  0 | +0.0% | -0.717 | -44.7 | -17.8 | 40 | u_time_base.epoch_next[43]/D
    final |  0 | 19 | 0 | 0 | 34 | +0.0% | 0.054 | -30.4 | 0.0 |  0 | u_time_base.pps_next[34]/D
    final |  0 | 1457 | 0 | +0.1% | 0.050 | 0.000 | u_observables.obs_tdata[19]/D

With 52,419 cells locked, the legalizer moved the 1,602 new and resized
cells (196.9 um at most) and wire length stayed as it was. Every net was
then routed again: the global route took 92 s with no overflow, antenna
repair on it added 446 jumpers and 199 diodes, and detailed routing went
from 32,733 violations to 0. Two antenna rounds followed (104 nets, then
19), and three nets still broke the antenna rule after the second::

    Total wire length = 5589898 um.
    Total number of vias = 421049.
    router markers: 0

The final stage (235 s) filled the rows and merged the band's GDS. Its own
extraction read setup -0.983 ns and hold -0.143 ns, worse than the repair
had left: the full route after the repair gave some weak drivers longer
wires than the routes that the repair had read.

Sign-off
--------

The first full ``signoff run`` of the top (commit 2595660 with the new
feed points, fourteen jobs, 27 minutes) failed structure and crossings on
gaps in the configuration (``apb_paddr[1:0]``, which the register map
ignores, eight APB holding registers of the listed handshake, and the
band's ``smp_rst_n`` pin, whose core-domain use inside the band is its own
listed synchronizer), and record, since the top had no recorded row.
Commit f25ce5b lists them, and fdada17 lists the band's reset pin as a
crossing of the scheme ``other``, since a reset crossing must end on a
flip-flop. The run made again at fdada17 with ``--record`` ends in
SIGNOFF OPEN, with 25 checks passed and macros, antenna, slack, clocks and
electrical open, and its figures equal the first run's::

    PASS  drc          3 of 3 items passed (main rules; band and kit SRAMs as black boxes)
    PASS  lvs          12 of 12 items passed
    PASS  ir           VDD 0.098 %, VSS 0.154 % (1,398 VDD and 1,354 VSS feed points)
    PASS  power        363.77 mW (typical, the bands at 71.57 mW each from their own run)
    FAIL  slack        setup -0.983 ns (slow), hold -0.143 ns (fast), 260 and 121 endpoints
    FAIL  electrical   slew 3.475 ns (24 pins), capacitance 125.9 fF on A_DOUT[57], fanout 16
    FAIL  clocks       core_clk port skew 0.557 ns; clock slew 513 ps at typical (14 pins)
    FAIL  antenna      3 nets, ratios 259 to 443 against 200
    FAIL  macros       the band's LEF in the database differs from the hand-off LEF

The worst setup path starts at ``u_apb.addr[13]``, whose sg13g2_sdfrbpq_1
drives 272 fF with 1.72 ns of slew, and passes an sg13g2_nand2_1 that
drives 195 fF (1.53 ns): the routed repair had buffered neither on the
routes it read. The clock faults are the observables' gated clocks, whose
root buffers drive 16 loads each. The top's database still holds the
band abstract written from the band's tree, with which the top was placed,
so the macros check compares its obstructions with the routed band's
hand-off LEF.

The clock report on the routed top (``make check-clocks-chm_top-routed``)
reads core_clk at 2.918 ns mean (2.486 to 3.649 ns) at slow, against
2.504 ns after the tree, and the band clock pins lead the top's registers
by 0.341 to 0.643 ns more than the band's insertion delay. The routed tree
before the repair read 2.807 ns, so most of the growth comes from routing
the clock wires rather than from the repair. The SRAMs are clocked 0.626 to
1.135 ns early at slow, and 0.300 to 0.637 ns at fast.

Flat timing (``make flat-timing``, both final netlists with each band's
SPEF by path, two threads) missed in every row::

    mode     corner setup_wns setup_tns  hold_wns  hold_tns
    func     slow     -0.983  -148.283    -0.374    -2.879
    func     fast      2.500     0.000    -0.370   -52.500
    capture  slow     22.434     0.000    -0.444    -3.982
    capture  fast     27.050     0.000    -0.390   -55.551
    shift    slow     22.434     0.000    -0.444    -3.982
    shift    fast     27.050     0.000    -0.390   -55.556

Flat hold misses at top inputs and on paths from the bands: taken flat,
the mean register arrival includes the bands' registers, which the early
band clock pins pull ahead of the top's, so the input budgets move and the
band outputs arrive early. Its first run had read the SDC with the tree
counted as ideal, and every input budget then showed 2.6 ns of false hold
miss; the script now sets ``::clock_tree_built`` first.

Own checks on the final databases: scan flush passes (84 of 84 chains)
and the four-state reset passes (5 of 5 control outputs known).

Run R23 continues from this run's routed repair with a second round on
the final routes.
