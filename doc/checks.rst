========================================
Malinau-CHM Netlist and Layout Checks
========================================

1 Checks
========

Sign-off judges each level of Malinau-CHM on its own, with the band as a
Liberty model at the top. Scripts of the block cover what it does not
measure: the scan chains, unknown states after reset, timing through the
band boundary, the layout and clock targets of the Malinau-CHM
Specification that have no limit in sign-off, the rebuilt time base, and
four testbench runs that the sign-off bench cannot force: a core reset
whose synchronizers resolve differently in two bands, a channel that
tracks 2\ :sup:`15` blocks past its start block, and a sample reset and
an APB reset each asserted just before a ``core_clk`` edge, and the antenna
rules on the top's whole GDS. Four more hold
the kit update ECO to its targets: the updated kit copy equals the
installed kit but for the update, no banned cell is left, SRAM placement,
outline and pins are as signed off, and every net of the ECO database
extracts whole. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Check
     - Make target
     - Passes when
   * - Scan shift simulation
     - ``scan-flush``
     - every chain flushes on its own clock at the length traced in the
       database
   * - Four-state reset
     - ``reset-x``
     - no control output is unknown after the first reset
   * - Flat timing
     - ``flat-timing``
     - setup and hold are met in every mode at slow and fast, and every
       loaded net is annotated
   * - Layout targets
     - ``check-layout``
     - each target of Section 5 is met
   * - Clock budgets
     - ``clock-report``
     - every clock has a tree, every SRAM advance lies in 0.45 to 1.2 ns
       at slow, the band's mean register arrival is at most 1.75 ns and
       the top's at most 3.2 ns at slow, and every band clock pin at the
       top is within 0.1 ns of balance (Malinau-CHM Specification,
       Sections 5.2 and 8)
   * - Core reset with a late band pointer
     - ``bench-skew``
     - the testbench's ``resets`` run passes with band 1's synchronized
       ring pointer held one word behind band 0's across the pointer's
       wrap at the load after ``core_rst_n``, and in two more core resets
       at the wrap held one word ahead of band 0's and one word behind it
       through the alignment with band 0's relayed count
   * - Tracking across a count move
     - ``bench-wrap``
     - the testbench's ``lock`` run, replaced by a channel of band 0 whose
       count is moved 2\ :sup:`15` blocks forward while it tracks, matches
       every record of the model
   * - Sample reset at an edge
     - ``bench-smp-reset``
     - the testbench's ``resets`` run, replaced by four sample resets each
       asserted just before a ``core_clk`` edge with the flops that follow
       the sample-live flag through a long path held across that edge,
       passes (Section 9)
   * - APB reset at an edge
     - ``bench-apb-reset``
     - the testbench's ``resets`` run, replaced by two APB resets each
       asserted just before a ``core_clk`` edge with ``req_seen`` and two
       holding registers held across that edge, passes (Section 10)
   * - Antenna rules, whole top GDS
     - ``antenna-strict-chm_top``, ``antenna-strict-chm_top_eco``
     - no gate of the top's GDS, the bands' and SRAMs' gates included, has
       a cumulative metal ratio above 220 or any other item of the kit's
       antenna rules, with a diode or driver counted only from the metal
       that joins it; ratios from 200 to 220 are listed (Section 11)
   * - Time base equivalence
     - ``time-base-equiv``
     - Yosys's equivalence engine proves every register and output of the
       time base equal to the subtractor version of commit 8e8fecd
   * - Kit update
     - ``check-kit``
     - every Metal1 to Metal5 capacitance of the copy in ``build/eco/kit``
       is 1.10 times the installed kit's at the precision printed, every
       banned cell carries ``dont_use`` in every Liberty corner, and no
       other byte differs (Malinau-CHM Engineering Change Orders,
       Section 1.3)
   * - Banned cells
     - ``banned-cells``
     - no instance of a cell in the kit update's banned list, counted per
       cell in the level's database (``DB``, by default its final one)
   * - Frozen layout
     - ``check-frozen-chm_band``, ``check-frozen-chm_top``
     - die and core areas, the origin, orientation and status of every
       SRAM and band, and every shape of every pin of the ECO database
       equal those of the signed-off database
   * - Whole extraction
     - ``chm_band-eco``, ``chm_top-eco``
     - every loaded net of the ECO's final database has an extracted
       network that reaches all its pins (``eco_final_partial.txt`` empty)

The scan, reset, layout and banned-cell targets also have a ``-chm_band``
and a ``-chm_top`` form. The checks read the databases as they stand and run no
stage. ``CHECK_STAGE`` names the database they read (``place_detail`` until
the levels are routed, then ``final``). A check that cannot run fails: a
missing input, a tool that stops, an output that is not understood or a
time-out ends it with a failure, never with a pass.

2 Scan shift simulation
=======================

The netlist is written from the level's database by OpenROAD, and the same
session traces each chain from its ``scan_in`` port through the ``SCD`` and
``Q`` pins of its flops, across buffers and inverters, to its ``scan_out``
port. A fork, a loop, a scan flop in no chain, a chain that misses its port
or one clocked from more than one clock fails the check before simulation.
The pins that the shift mode holds by case analysis in the level's
constraints (``test_mode`` and ``scan_en``, both 1) are held so in the
testbench.

The netlist is simulated in Verilator with cell models made by Yosys from
the PDK's Liberty. The clock gate ``sg13g2_slgcp_1``, whose Liberty is a
state table, is modelled in the testbench, and the SRAMs are empty shells,
because only the flops take part in shift. Every flop starts at a random
value. Each clock is pulsed alone at 40 ns (25 MHz) with the others held
low, so that a chain which takes a flop of another domain does not flush.
Each chain receives 600 zeros, a single one and 600 bits of a 16-bit LFSR
seeded by the chain's number. Its length is the number of cycles from the
one entering to the one leaving, and every LFSR bit must follow at that
length. Because the fill is longer than the 500-flop chain limit, a chain
over the limit still holds random bits when the one arrives and fails.

At the top each band is replaced by a stand-in of one flop a chain, on the
band's clock for that chain and shifting only while ``scan_en`` is high. A
band chain through the top therefore measures the top's own flops on its
path plus one. The trace also requires top bit 16b+k to enter ``u_band<b>``
at ``scan_in[k]`` and to leave it at ``scan_out[k]``. The band's own chains
are flushed on the band's netlist, and a chain of the block is as long as
the band's chain plus the top's flops on its path.

3 Four-state reset simulation
=============================

The reset is simulated in Icarus on the netlists written from the databases,
at both levels, with the PDK's cell models and the SRAMs' functional models,
whose contents start unknown. The RTL is not used because Icarus 13 rejects
the top's control arbiter (``chm_ctl_arbiter.sv``, line 55, an assignment
pattern with member names). The band's RTL is accepted, but the netlist is
used at both levels so that both are judged with the same gate-level
pessimism. The top is simulated with a band netlist in each of its four
band instances, about 380,000 cells in all.

In a copy of the cell models made at run time, the ``Q`` output of each flop
and latch is given 10 ps, because with zero delay Icarus lets a flop behind
a clock gate or a clock tree take its neighbour's new value.

The clocks run at their functional periods. Every reset is asserted from
time zero, and the resets are released one after another between clock
edges. Samples flow from the sample domain's release, and every other input
is idle and known, with ``test_mode`` and ``scan_en`` low. From 20 sample
clock cycles after the last release on, every control output is sampled on
both edges of ``core_clk`` (and of ``apb_clk`` at the top). The outputs are
watched for 40 us, which covers the engine's first passes over unwritten
SRAMs, and then each reset is asserted alone for ten sample clock cycles
with the other domains running, and released for 10 us. The outputs judged
are listed below. Data outputs are reported with their unknown bits, and
are not judged.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Level
     - Control outputs, judged
     - Data outputs, reported
   * - ``chm_band``
     - ``ctl_req_ready``, ``ctl_rsp_valid``, ``evt_valid``, ``evt_dump``,
       ``evt_epoch``, ``evt_error``, ``code_req_valid``
     - ``ctl_rsp_data``, ``evt_channel``, ``code_req_addr``, ``epoch_word``,
       ``scan_out``
   * - ``chm_top``
     - ``apb_pready``, ``apb_pslverr``, ``obs_tvalid``, ``obs_tlast``,
       ``pps_out``
     - ``apb_prdata``, ``obs_tdata``, ``scan_out``

4 Flat timing
=============

OpenSTA reads the band's and the top's netlists and links ``chm_top`` with
its four band instances as netlists, so that the paths inside each band are
timed through its boundary. Each band copy reads the band's SPEF by its
instance path (``read_spef -path u_band0`` and so on), and the top's SPEF is
read last. A net that crosses a band's edge then keeps the top's part of the
route and loses the short stretch from the band's pin to its port buffer,
so OpenSTA lists those nets as partly annotated. Each mode (``func``,
``capture``, ``shift``) is read from the top's constraints with clocks
propagated, in one session for each mode and corner. Setup and hold are
reported at slow and at fast. The check fails on a negative slack, on a
driver with loads but no parasitics, and on a missing netlist or SPEF.

The inputs are the two levels' sign-off folders, each holding
``layout/final.v`` and ``parasitics/CORNER.spef``. ``flat-timing-estimate``
runs the same script on the placed databases instead, with parasitics
estimated from placement by OpenROAD and ideal clocks whose SRAM clock pins
are 0.5 ns early, as the placement stages assume. Its output is labelled
ESTIMATED and is never a pass.

5 Layout targets
================

The layout check holds the final database to the targets below. The
floorplan check keeps the placement-time rules on the placed database, and
the starting utilization is measured on the globally placed database,
which holds the scan flops and no longer holds the synthesis buffers that
placement removes. A miss that stands in ``signoff/pending`` as
``check_layout.LEVEL.TARGET`` is reported as open.

.. list-table::
   :header-rows: 1
   :widths: 20 66 14

   * - Target
     - Rule
     - Level
   * - Starting utilization
     - standard-cell area after scan insertion over the core less the SRAMs
       and their halos, 52% within one point
     - band
   * - Final utilization
     - the same ratio on the final layout, reported with its growth from
       the start and not judged
     - both
   * - Outline
     - die width over height 1.4, within 0.005
     - top
   * - Channels
     - the bands of a column at most 40 um apart, with the cells placed
       between them counted
     - top
   * - Keep-out
     - in the northeast square of one-eighth of the die width, no cell of
       any kind and no wire, via, supply shape or pin below TopMetal2, each
       shape tested on its own
     - top
   * - Pin sides
     - samples on the west edge within the channel between the west bands,
       and the APB, observables, time, core clock and test pins on the south
       edge under the spine. Every band signal pin is on its east edge. A
       port of no interface fails.
     - both
   * - IR drop
     - ``ir_drop_pct`` of each level's sign-off report at most 1.5%, and the
       two together at most 3%. A missing report or figure fails.
     - both

6 Failure on a bad input
========================

Each check has been seen to fail on the bad inputs below, which are made in
memory or in ``build/`` at run time and never committed. The two checks of
the top-level testbench at the end of the table were given theirs by an
edit of the testbench, built outside the checkout for the run and then
undone. The late band pointer rows were run with the testbench of commit
d72d165 on copies of the RTL of commit 9068008, on which the run passes.
The rows of the two resets at an edge were run with the testbench of
commit e4c8023, on a tree of commit 7f34216 and on a copy of the RTL of
commit b26d965, on which both runs pass, with the change named in the
row.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Check
     - Bad input
     - Result
   * - Scan flush
     - ``scripts/scan_flush.sh chm_band DB --defect 3``, which bypasses one
       flop of chain 3 in the simulated netlist
     - chain 3 flushes at 423 flops against 424, 15 of 16 chains pass
   * - Reset
     - ``scripts/reset_x.sh chm_band DB --defect``, which cuts
       ``core_rst_n`` from its loads in the simulated netlist
     - all 7 control outputs unknown, 0 of 7 pass
   * - Flat timing
     - the sign-off folders before routing, with no ``final.v`` and no SPEF
     - fails on the missing netlist
   * - Flat timing
     - ``flat-timing-estimate`` on the placed databases
     - setup missed in all three modes
   * - Layout
     - ``DEFECT=keepout``, ``wire``, ``pin`` or ``channel`` on the placed
       top
     - one cell or one Metal2 segment in the keep-out, a pin on the north
       edge, a channel of 42.00 um
   * - Layout
     - the placed band given as the starting database
     - starting utilization 53.2%
   * - Layout
     - a top report with ``ir_drop_pct`` 1.62, or a report without it
     - IR drop fails
   * - Late band pointer
     - ``scripts/bench_skew.sh DIR`` on a copy of the RTL in ``build/``
       whose ring keeps its own upper count bits instead of aligning them
       to band 0's relayed count
     - band 1's round block 0x10 against band 0's 0x0C after the reset at
       the wrap, 0x0B against 0x0F with band 1's pointer ahead and 0x0F
       against 0x0B with it behind, 14 dump records and 3 epoch records
       of band 1 missing, an error flag set, BENCH FAIL
   * - Late band pointer
     - the same on a ring whose aligned upper bits never step one above
       the relayed count's, as they must when its pointer has passed the
       wrap and the relayed count has not
     - band 1's round block 0x0B against band 0's 0x0F with band 1's
       pointer ahead, 6 dump records and an epoch record of band 1 differ
       from the model's, 4 dump records and an epoch record missing,
       BENCH FAIL
   * - Late band pointer
     - the same on a ring whose aligned upper bits never step one below
       the relayed count's, as they must when its pointer reads 255 and
       the relayed count has passed the wrap
     - band 1's round block 0x0F against band 0's 0x0B with band 1's
       pointer behind, its commit and epoch error flags set, 5 dump
       records and an epoch record of band 1 missing, BENCH FAIL
   * - Count move
     - ``scripts/bench_wrap.sh`` on the band from before its start flag was
       cleared by an applied update
     - three dump records of band 0 channel 2 after the move differ from
       the model's in their sums (blocks 0x8029, 0x8032 and 0x803C),
       BENCH FAIL
   * - Sample reset at an edge
     - ``scripts/bench_smp_reset.sh`` on the RTL of commit 7f34216, whose
       edge detectors take the sample-live flag's asynchronous fall as data
     - after each of the four resets no SMP_GAP, no restart flag in any
       band, band 0's round block 8, 13, 14 and 15 against 0, and no dump of
       band 1 channel 9 in 10 blocks. Seven dump records differ from the
       model's and 44 are missing, BENCH FAIL
   * - Sample reset at an edge
     - the same on the RTL of commit b26d965 with the tracking engine's
       start flags no longer cleared by ``smp_gap``
     - STATUS 0x00000200 (TRK_DROPPED) after each of the four resets,
       BENCH FAIL
   * - APB reset at an edge
     - ``scripts/bench_apb_reset.sh`` on the RTL of commit 7f34216, whose
       core side starts an access from ``req_sync != req_seen`` while the
       APB reset clears both
     - the commit repeated and refused: band 2 status 0x0000000000038911
       and STATUS 0x00000040 after the reset. Band 1's staging word 3
       0x000000005A5AA5A5 against 0x0123456789ABCDEF or
       0xC3C33C3C5A5AA5A5, BENCH FAIL
   * - Time base equivalence
     - ``scripts/time_base_equiv.sh`` on a time base whose compare tree
       takes the less term with its operands swapped
     - 2 of 677 equivalence cells unproven, FAIL
   * - Antenna rules
     - ``scripts/antenna_strict.sh --probe`` (``antenna-strict-probe``,
       run before each whole-GDS check and in CI): an ``sg13g2_inv_1``
       whose input carries a 0.33 x 300 um Metal1 wire, beside one whose
       input wire also reaches an ``sg13g2_antennanp``
     - the bare inverter's two gates at ratio 410 from Metal1 on, FAILS;
       the one with the diode not listed
   * - Kit update
     - ``eco/check_kit.py DIR`` on three copies of ``build/eco/kit``: one
       with Metal3's ``EDGECAPACITANCE`` put back to the kit's 4.48E-05,
       one with the ``dont_use`` of ``sg13g2_a22oi_1`` removed from the
       fast corner, and one with the fringe of a TopMetal1 row over Metal5
       raised by 10%
     - the LEF (4.48E-05 against 4.928e-05), the fast Liberty
       (``sg13g2_a22oi_1`` not marked) or the rules file (line 1925
       differs from the kit) fails, KIT CHECK FAIL
   * - Loop access bound (``test=lock``)
     - the limit for a loop read that follows no clear set to 10 cycles,
       one under the 11 of the Tracking Engine Specification, Section 7
     - 8 of 192 reads waited 11 cycles beyond an uncontended read,
       BENCH FAIL
   * - Loop access bound (``test=lock``)
     - the limit for the loop read that follows a commit's clear set to
       5 cycles, one under the longest wait seen there
     - one read after a clear waited 6 cycles, BENCH FAIL
   * - Lost reassignment (``test=reassign``)
     - step 4 of the reassignment procedure without the repeated commit:
       the hold released as soon as the restart or commit error flag shows
     - three blocks after the release all four loop words of band 0
       channel 1 hold updates of the previous signal, in the restart case
       and in the overrun case (word 3 0x0000006000030002 after the
       restart, three updates), BENCH FAIL
   * - Lost reassignment (``test=reassign``)
     - the loop words expected after a lost commit taken as zero, the clear
       without the starting rates
     - words 0 to 2 of band 0 channel 1 read the written starting rates
       (word 0 0x0000FF34D6A10000 after the restart), in both cases,
       BENCH FAIL
   * - Banned cells
     - the signed-off band of run R29 (``DB=build/chm_band/final.odb``)
     - 1,266 ``sg13g2_inv_1`` and 1,089 ``sg13g2_a22oi_1``, 2,355 in all,
       fails
   * - Banned cells
     - the top of run R27 (``banned-cells-chm_top``)
     - 13 ``sg13g2_buf_1``, 3,035 ``sg13g2_inv_1`` and 1,055
       ``sg13g2_a22oi_1``, fails
   * - Frozen layout
     - a copy of the ECO band of run E1 in ``build/`` with the ring SRAM
       moved 0.48 um east and the pin of ``ctl_req_valid`` moved 0.42 um
       north, given as ``DB``
     - ``u_ring.u_sram.u_macro`` at x = 10.560 um against 10.080 um and
       the ``ctl_req_valid`` shape at y = 532.460 um against 532.040 um,
       2 items differ, fails
   * - Whole extraction
     - the ECO band of run E1 before its mend step (``routed.rpt``)
     - ``_010456_`` listed, whose extracted network leaves out the ``B_N``
       pin of ``_080363_``, which sign-off's parasitics check also failed

7 Results at placement
======================

The checks were run at commit a8fcf77 on the detail-placed databases of
both levels (runs R13 and R14), before the clock trees and routing. The
results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Result
     - Verdict
   * - Scan flush, band
     - 14 chains of 427 flops and one of 424 on ``core_clk``, and one of 76
       on ``smp_clk``, each at its database length
     - pass
   * - Scan flush, top
     - 17 own chains of 411 flops and one of 397 on ``core_clk``, 27 on
       ``smp_clk`` and 120 on ``apb_clk``, and 64 band chains through the
       stand-ins at one flop with no top flop on their path
     - pass
   * - Reset, band
     - 7 of 7 control outputs known in 14,348 samples
     - pass
   * - Reset, top
     - 5 of 5 control outputs known in 23,964 samples
     - pass
   * - Flat timing
     - not run, as no SPEF exists. Estimated: setup +0.109 ns in ``func``
       at slow and +23.0 ns in ``capture`` and ``shift``, hold -0.081 ns
       (TNS -10.07 ns) at slow and +0.110 ns at fast
     - fail (estimate)
   * - Layout, band
     - starting utilization 52.4%, 57.1% placed, 310 pins east
     - open (no IR report)
   * - Layout, top
     - aspect 1.400, channels 40.00 um with 1,185 and 631 cells, keep-out
       empty, 27 pins west and 296 south
     - open (no IR report)
   * - Late band pointer
     - ``resets`` passes with band 1's pointer held one word late
     - pass

The worst hold paths at slow end on the SRAMs' ``DIN`` pins even with the
0.5 ns advance, as finding B6 of the design review expects; they are for
the clock-tree stage. Unknown ``scan_out`` bits after reset come from data
flops at the ends of chains that hold unwritten SRAM data, and are not
judged.

Not yet checked: the routed netlists, the extracted flat timing and the IR
split, because no level is routed and no sign-off report with IR figures
exists. The reset run leaves the APB idle, so ``apb_pready`` is never high
there.

8 Tracking across a count move
==============================

A band checks each rate update's dump block against the start block of the
channel's last commit until an update applies (Band Engine Specification,
Section 7.3). A channel that tracks for 2\ :sup:`15` blocks (about 0.41 s)
past its start block reaches dump blocks that read as earlier, which no
port can bring about in a short run. ``scripts/bench_wrap.sh`` therefore
builds the top-level testbench with ``CHM_BENCH_WRAP`` defined, which
replaces the ``lock`` run with the steps below.

1. Band 0 channel 2 is committed with a 650-chip integration and tracks
   for 20 blocks, so its dumps come about ten blocks apart.
2. Between two rounds, four to six blocks after a dump, bit 21 of band 0's
   word count and bit 15 of the sequencer's next block are flipped by a
   force, which moves every block number of the band 2\ :sup:`15` blocks
   forward at once. The next round must be over the moved block.
3. The model numbers its rounds from that round on in the same way. The
   other bands hold no enabled channel, so only band 0 is moved.
4. The run goes on for 40 blocks, and every dump record must match the
   model's, with at least three updates after the move.

The build takes about three minutes with two threads, and the run about
5 seconds.

9 Sample reset at an edge
=========================

Zero-delay simulation places a reset's assertion between two clock edges,
so every flop sees the sample-live flag's fall at the same edge. In
silicon ``smp_rst_n`` can fall a fraction of a nanosecond before a
``core_clk`` edge, which a short path from the flag carries and a longer
one does not. ``scripts/bench_smp_reset.sh`` builds the top-level
testbench with ``CHM_BENCH_SMP_RESET`` defined, which replaces the
``resets`` run with four sample resets, one in the round over each ring
block. Each takes the steps below.

1. Band 1 channel 9 is committed with an integration of eight blocks
   (983 chips) and loaded, so that its first dump comes after the reset
   and is numbered below its start block.
2. ``smp_rst_n`` is asserted 0.3 ns before a ``core_clk`` edge. Across that
   edge a force holds STATUS in the APB unit, the restart flag of each
   band's ring and the tracking engine's start flags at their values, as
   a path from the flag longer than 0.3 ns would leave them.
3. The first access after the release must show STATUS.SMP_GAP, and every
   band's status word the restart flag with no commit pending and no
   commit error. Band 0's round block must then follow the new count
   (Malinau-CHM Interface Specification, Sections 5.4 and 7.3).
4. Channel 9's first dump after the restart must be numbered below its
   start block, and its update must apply, so STATUS.TRK_DROPPED stays
   clear (Tracking Engine Specification, Section 6).

Every record of the run must match the model's. The build takes about two
minutes with three threads, and the run about 3 seconds.

10 APB reset at an edge
=======================

Zero-delay simulation lets an APB reset reach every flop of the crossing
in the same instant. In silicon the reset can reach the request flops and
the holding registers at different times around a ``core_clk`` edge.
``scripts/bench_apb_reset.sh`` builds the top-level testbench with
``CHM_BENCH_APB_RESET`` defined, which replaces the ``resets`` run with two
APB resets. Each asserts ``apb_rst_n`` 0.3 ns before a ``core_clk`` edge
and holds ``req_seen``, ``hold_addr`` and ``hold_write`` at their values
across that edge, as a reset path longer than 0.3 ns would leave them,
while every other flop takes the reset at once.

1. A commit of a disabled channel of band 2, three blocks ahead, is the
   last of an odd number of accesses since the crossing was cleared, so
   the request toggle and its two core-side copies stand at 1 when the
   reset falls. After the reset the commit must still be pending, with no
   commit error and no band error in STATUS, and it must complete at its
   block with no commit error. A repeated commit would be refused against
   the pending one (Malinau-CHM Interface Specification, Sections 7.1 and
   7.4).
2. A 64-bit write of band 1's staging word 3 is made, and the reset falls
   in the core cycle in which the request of its high half arrives, with
   the toggle falling. The testbench's master abandons the access with
   the reset, as a master in the APB domain would. The word must then read
   as it was or as written.

Every record of the run must match the model's. The build takes about two
minutes with three threads, and the run about a second.

11 Antenna rules on the whole top GDS
=====================================

The bands' abstract and the SRAMs' LEFs give their input pins no antenna
gate area, so sign-off's antenna check and the flow's ``check_antennas``
at the top see no gate on a net that ends at such a pin, while in the GDS
the rule measures the gates inside the macro against the top's wire. The
flow therefore puts an ``sg13g2_antennanp`` just outside the macro's edge
beside each band and SRAM input (``flow/tcl/pin_diodes.tcl``, before the
top's global route), beside the diodes at the gates that the bands
drive. A pin that a repair round leaves on a new net without its diode
gets one again in the ``route_fix``, ``route_fix2`` and ``route_last``
rounds, which first give it back the diode that stands beside it
(``flow/tcl/pin_diode_reuse.tcl``), and in the top ECO's repair rounds,
which add a new one.

``scripts/antenna_strict.sh GDS TOPCELL NAME`` checks that on the merged
GDS. It writes a copy of the kit's antenna deck into
``build/antenna_strict/NAME`` at run time with three changes: a net's
metal on each layer counts unless a diode or driver area above 0.16 um\ :sup:`2`
is joined to the gate through that layer or those below it, so that one
joined only through a higher metal protects nothing below it; the ratio
is always judged against the limit without a diode (200 for metal); and
the deck reads its rule values from the kit's folder. KLayout runs it in
deep mode on ``NUM_CORES`` threads, and ``scripts/antenna_report.py``
lists each marked gate once with its worst cumulative ratio, the first
layer where it passed 200 and each layer's share. Any item fails the
check but a cumulative metal ratio up to 220, which this copy's counting
allows to stand and which is listed with its figure. A deck that does not
reach its last rule, an unknown rule name or an unparsed value fails.
