==============================
Malinau-CHM Integration Notes
==============================

1 Block
=======

Malinau-CHM is the 64-channel tracking channel matrix of the receiver, built
on IHP SG13G2 at 117.6 MHz. The chip takes it as the hard block ``chm_top``,
which holds four placements of the hardened band partition ``chm_band``
(``u_band0`` to ``u_band3``), its own logic and five SRAMs. The top's GDS
contains the bands' layout, so the chip streams in ``chm_top`` alone. The
band's own views serve hierarchical timing and gate-level simulation,
because the top's netlist instantiates ``chm_band`` as a cell. The front end
connects on the west edge and the RV32 processor and DMA fabric on the south
edge. Function, clocks and registers are given in the Malinau-CHM
Specification and the Malinau-CHM Interface Specification.

Band figures in these notes come from run R32, a build from an empty
``build/`` at commit 1dc4916. Its band's final stage reads the same setup
(+0.327 ns), hold (+0.035 ns) and cell count (111,218) as the signed-off
band of runs R28 to R30, and its sign-off run passes with R30's figures.

The top handed off is that of run R35 (commit 89cb3cf), which passes
sign-off (setup +0.029 ns, hold +0.032 ns) and flat timing in every mode.
It takes R32's routes through four more routed rounds (the test modes'
reset paths repaired, SRAM outputs buffered, setup-critical loads moved
off hold-buffer chains, drivers near their limits sized up). Its clock,
keep-out and IR figures below come from R35's sign-off run and own checks.
Its pin positions and band origins, which are fixed at the floorplan, are
those of R27 and R32.

The outline of each level is given below.

======================  ===============================  ===========================
Item                    ``chm_top``                      ``chm_band``
======================  ===============================  ===========================
Size                    4,784.16 x 3,417.12 um (1.4:1)   1,634.40 x 1,228.50 um
Placement               by the chip                      four times in ``chm_top``
Signal layers           Metal1 to TopMetal1              Metal1 to Metal5
Supply grid             Metal5, TopMetal1                Metal5, TopMetal1
Supply pins             TopMetal1 straps                 TopMetal1 straps
Keep-out                598.08 um square, northeast      none
Layer left to the chip  TopMetal2                        ..
SRAMs                   5 own, 3 in each band            3
======================  ===============================  ===========================

The bands are placed as below, each with its signal pins facing the spine.
Origins are the lower-left corners of the placed outlines, in um from the
top's origin, from the floorplan of run R32 (equal to run R27's).

==========  ===========  ====================  ==================
Instance    Orientation  Origin (x, y)         Pin edge at the top
==========  ===========  ====================  ==================
u_band0     R0           25.44, 26.46          east
u_band1     MX           25.44, 1,294.96       east
u_band2     MY           3,050.00, 26.46       west
u_band3     R180         3,050.00, 1,294.96    west
==========  ===========  ====================  ==================

2 Pins
======

2.1 Top pins
------------

Every signal pin of ``chm_top`` is on the west or the south edge, in the
groups below. Positions are pin centres along the edge, in um from the
southwest corner, from the floorplan of run R32, where the pins are placed.
They equal those of the final database of run R27. The west pins are on
Metal3 and the south pins on Metal2.

.. list-table::
   :header-rows: 1
   :widths: 10 52 8 30

   * - Edge
     - Pins
     - Count
     - Position
   * - west
     - ``smp_clk``, ``smp_rst_n``, ``smp_data[23:0]``, ``smp_valid``
     - 27
     - y 1,273.0 to 1,294.9, at the channel between the west bands
   * - south
     - ``apb_clk``, ``apb_rst_n``, ``apb_paddr[15:0]``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - 87
     - x 1,680.0 to 2,076.5
   * - south
     - ``obs_tvalid``, ``obs_tready``, ``obs_tdata[31:0]``, ``obs_tlast``
     - 35
     - x 2,203.2 to 2,235.8
   * - south
     - ``core_clk``, ``core_rst_n``, ``epoch_in``, ``pps_out``
     - 4
     - x 2,236.8 to 2,254.1
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in[83:0]``, ``scan_out[83:0]``
     - 170
     - x 2,255.0 to 3,029.8
   * - north, east
     - none
     - 0
     - ..

The chip drives every input from a cell no weaker than ``sg13g2_buf_4`` and
loads every output with at most 20 fF. The port budgets of Section 6 hold
under these conditions.

2.2 Band pins
-------------

All 310 signal pins of ``chm_band`` are on Metal3 on its east edge at R0,
which faces the spine in every placement. They are grouped as below, with
the pins' lower edges in um from the band's south edge at R0, as in its LEF
abstract (run R32, unchanged from R26).

.. list-table::
   :header-rows: 1
   :widths: 20 52 8 20

   * - Group
     - Pins
     - Count
     - Position
   * - control
     - ``ctl_req_valid``, ``ctl_req_write``, ``ctl_req_addr[11:0]``,
       ``ctl_req_wdata[63:0]``, ``ctl_req_ready``, ``ctl_rsp_valid``,
       ``ctl_rsp_data[63:0]``
     - 144
     - 390.92 to 571.10
   * - events and epoch
     - ``evt_valid``, ``evt_channel[3:0]``, ``evt_dump``, ``evt_epoch``,
       ``evt_error``, ``epoch_word[15:0]``, ``epoch_valid``,
       ``epoch_sample[17:0]``
     - 43
     - 592.52 to 645.44
   * - clocks, resets, test
     - ``core_clk`` (762.62), ``smp_clk`` (784.04), ``core_rst_n``,
       ``smp_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - 38
     - 738.68 to 785.30
   * - samples
     - ``smp_data[5:0]``, ``smp_valid``
     - 7
     - 887.36 to 894.92
   * - memory code
     - ``code_phase[1:0]``, ``code_req_valid``, ``code_req_addr[10:0]``,
       ``code_rsp_data[63:0]``
     - 78
     - 913.82 to 1,010.84

The band's supply pins VDD and VSS are its TopMetal1 straps, described in
Section 3.

3 Supplies and IR drop
======================

The block has one supply pair, VDD and VSS, at 1.20 V nominal. Both levels
have their grid on Metal5 and TopMetal1, and their supply pins are the
TopMetal1 straps, which run north to south at 75.6 um for each net over the
whole block except the keep-out. The top's straps continue the bands'
straps. The chip feeds the block through its own TopMetal2 straps, which run
east to west across the TopMetal1 straps, with TopVia2 at every crossing of
two straps of one net.

Each level's static IR drop is analysed from ideal feed points at those
crossings, with chip straps of each net at a pitch of 151.2 um, twice the
block's own. The drop only falls as the feed points come closer, so the
analysis also holds for a finer chip pitch. The chip must place its straps
at this pitch or finer, or the analysis must be run again at the chip's
pitch. The assumed straps and the feed points that ``scripts/feed_points.py``
derives from them are given below, in um from each level's south edge.

=========  ===============================  ==================  ===========
Level      VDD strap lines                  VSS strap lines     Feed points
=========  ===============================  ==================  ===========
chm_top    1,708.56 (die centre line) and   120.96 to 3,296.16  1,398 VDD,
           every 151.2, 45.36 to 3,371.76                       1,354 VSS
chm_band   614.25 (band centre line) and    85.05 to 1,143.45   147 VDD,
           every 151.2, 160.65 to 1,067.85                      176 VSS
=========  ===============================  ==================  ===========

The VSS lines lie midway between the VDD lines.

The chip's straps can follow only one of these phases. At the top the band
centre lines lie at 640.71 um (``u_band0``, ``u_band2``) and 1,909.21 um
(``u_band1``, ``u_band3``), 9.45 um and 49.45 um from the nearest VDD line of
the top's pattern. The band's drop has been analysed only at its own phase,
so its figure below is not yet confirmed for the top's.

The 3% static drop per rail is shared between the levels, because their
drops add. The drop up to the feed points is the chip's. The shares and the
measured drops are listed below. The band's figure is that of R30's
sign-off run, whose band R32 builds again.

=================  ======  =========  ======================================  ===========
Level              Share   At 1.20 V  Measured                                Run
=================  ======  =========  ======================================  ===========
chm_band           1.5%    18 mV      0.099% VDD, 0.104% VSS (1.25 mV)        R30
chm_top            1.5%    18 mV      0.188% VDD (2.25 mV), 0.131% VSS        R35
                                      (1.57 mV)
Both, added        3%      36 mV      0.287% VDD, 0.235% VSS                  R30, R35
=================  ======  =========  ======================================  ===========

The top's figure is an estimate, because at the top each band draws only
the power that its Liberty model states.

4 Keep-out
==========

The northeast corner of ``chm_top`` is reserved for the chip's process
monitor. The chip needs a square one-eighth of the block width on a side
(598.02 um), and the floorplan reserves a 598.08 um square, from x 4,186.08
to 4,784.16 um and y 2,819.04 to 3,417.12 um. It contains no cells, no
signal routing and no supply straps on any layer below TopMetal2, and its
west and south sides face the block, so the monitor is reached across the
block's north or east edge. The chip may route over it on TopMetal2.
``scripts/check_layout.tcl`` on the final top of run R35 found 0 cells and
0 shapes below TopMetal2 in the 598.02 um square.

5 Clocks
========

The block has three clocks, asynchronous to each other, listed below.

=========  =========  ==============================  =====================================
Clock      Period     Entry point                     Clocks
=========  =========  ==============================  =====================================
core_clk   8.500 ns   south edge, foot of the spine   engine, tracking, code store, time base
smp_clk    48.876 ns  west edge, beside the samples   sample input and ring write ports
apb_clk    20.000 ns  south edge, by the APB pins     APB3 slave
=========  =========  ==============================  =====================================

In the test modes every clock pin is driven with the 25 MHz (40 ns) test
clock. No clock is generated or divided inside the block.

The insertion delay is the mean arrival at a level's registers after the
edge at its clock pin. The band's figures are given below for the R32
band. The first pair is measured with the clock pin driven ideally, as the
band's Liberty model folds it into its arcs, and is written beside each
model as ``chm_band_CORNER.insertion``. The second pair is measured with
``sg13g2_buf_4`` driving the pin, as sign-off times the band, by the
project's clock report on R32's final band. That report loads the slow and
fast corners, so the typical pair comes from a session of its own with the
typical corner alone.

======  ===========  ==========  ================  ================
Corner  core_clk     smp_clk     core_clk, buf_4   smp_clk, buf_4
======  ===========  ==========  ================  ================
slow    1.250 ns     0.903 ns    1.581 ns          1.149 ns
typ     0.845 ns     0.599 ns    1.014 ns          0.732 ns
fast    0.611 ns     0.431 ns    0.700 ns          0.502 ns
======  ===========  ==========  ================  ================

The band's budget is 1.75 ns at slow (Malinau-CHM Specification, Section 8).
At the top each band clock pin is driven by a branch of its own, and the
top's register tree is held back until the band pins lead the top's
registers by the band's insertion delay, within 0.1 ns at slow.

The top's insertion delay, with ``sg13g2_buf_4`` on each clock pin, is
given below for the R35 top (hand-off run of Section 9.3, the clock
report's figures). The typical corner was not measured.

======  ===========  ==========  ==========
Corner  core_clk     smp_clk     apb_clk
======  ===========  ==========  ==========
slow    2.816 ns     2.515 ns    1.289 ns
fast    1.408 ns     1.169 ns    0.581 ns
======  ===========  ==========  ==========

The top's budget is 3.2 ns at slow for ``core_clk``. On R35 the band
clock pins are balanced within -0.071 to -0.016 ns of the band's insertion
delay at slow, inside the 0.1 ns balance (R32: -0.096 to -0.015 ns). The chip treats
each clock pin of ``chm_top`` as a sink with this delay when it balances
the registers that exchange data with the block.

6 Port timing
=============

Every port budget counts from the mean clock arrival at the block's
registers, so chip timing adds the insertion delay of Section 5 to it. The
budget is the external share of the path, and the block uses the rest of
the period. The minimum input and output delay is 0 ns for every port. The
top's budgets in the functional mode are listed below (Malinau-CHM
Specification, Section 5.6).

=====================================  =========  ===========  ============
Ports                                  Clock      Input delay  Output delay
=====================================  =========  ===========  ============
``smp_data``, ``smp_valid``            smp_clk    22 ns        ..
``apb_*``                              apb_clk    9 ns         9 ns
``obs_*``                              core_clk   4.7 ns       4.7 ns
``epoch_in``, ``pps_out``              core_clk   3.4 ns       3.4 ns
``scan_in``, ``scan_out``              own chain  25% of the   25% of the
                                       clock      period       period
``test_mode``, ``scan_en``             core_clk   2.125 ns     ..
=====================================  =========  ===========  ============

In the capture and shift modes every port has 10 ns (25% of 40 ns) in each
direction. In the functional mode each reset port is asserted
asynchronously and released through a synchronizer, and its path to the
synchronizer is held within one period of its own clock. In the test modes
the reset ports are timed inputs of their own clocks with 10 ns.

The band's budgets are the project's, set so that every band port is
registered inside the band and the top's route gets the rest of the cycle.
A ``core_clk`` budget is the top register's 0.6 ns clock-to-output plus
2.0 ns of buffered route (1.7 mm at most). A sample budget is 0.6 ns plus
3.4 ns of route (3.4 mm at most, from the west edge to the far band). The
budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``ctl_*``, ``evt_*``, ``code_*``, ``epoch_*``, ``core_rst_n``
     - core_clk
     - 2.6 ns
     - 2.6 ns
   * - ``smp_data``, ``smp_valid``, ``smp_rst_n``
     - smp_clk
     - 4.0 ns
     - ..
   * - scan and test ports, and every port in the test modes
     - own clock
     - 25% of the period
     - 25% of the period

Every path between a band and the top must keep at least 0.4 ns of setup
slack at slow, which the kit update's higher wire capacitance takes first
(Malinau-CHM Specification, Section 5.3).

7 Resets
========

Each domain has its own active-low reset, listed below. A reset is asserted
asynchronously and released through one synchronizer in the block, two
cycles of its own clock after the pin rises, so that clock must run for the
release. A reset of one domain alone leaves the others running, with the
outcomes given in the Malinau-CHM Specification, Section 2.4. In the test
modes the synchronizers are bypassed and the reset pins act directly.

===========  =========  ==========================================================
Reset        Clock      First access after release
===========  =========  ==========================================================
core_rst_n   core_clk   An APB access that starts within two ``apb_clk`` cycles of
                        the release completes with ``apb_pslverr`` and no effect.
smp_rst_n    smp_clk    Samples are taken from the first ``smp_clk`` edge after the
                        synchronized release, into ring word 0.
apb_rst_n    apb_clk    An access may start in the first ``apb_clk`` cycle after
                        the release and waits until the crossing has left reset.
===========  =========  ==========================================================

The APB crossing recovers from a reset of either domain by counting
cycles of both clocks, which holds for an ``apb_clk`` period from 13 ns to
79 ns with ``core_clk`` at 8.5 ns. The exact first-access behaviour is
given in the Malinau-CHM Interface Specification (Resets).

8 Test
======

The test ports and modes are listed below. Every chain lies in one clock
domain and holds at most 500 flops.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port or mode
     - Use
   * - ``test_mode``
     - High in both test modes. It bypasses the reset synchronizers.
   * - ``scan_en``
     - High to shift. It also enables every clock gate.
   * - ``scan_in[16b+15:16b]``, ``scan_out[16b+15:16b]``
     - Chains of band *b* (0 to 3): 0 to 14 on ``core_clk``, 15 on
       ``smp_clk``.
   * - ``scan_in[83:64]``, ``scan_out[83:64]``
     - The top's own chains: 64 to 81 on ``core_clk``, 82 on ``smp_clk``
       and 83 on ``apb_clk``.
   * - ``func``
     - ``test_mode`` and ``scan_en`` low.
   * - ``capture``
     - ``test_mode`` high and ``scan_en`` low, every clock at 40 ns.
   * - ``shift``
     - ``test_mode`` and ``scan_en`` high, every clock at 40 ns.

9 Hand-off views
================

9.1 Files
---------

``make handoff`` writes the views of both routed levels into
``build/handoff/chm_band`` and ``build/handoff/chm_top``. It reads only the
finished databases and runs no stage. The files are listed below, with
LEVEL standing for ``chm_band`` or ``chm_top``. The log of each OpenROAD
session is kept in ``logs`` beside them.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - File
     - Level
     - Content and source
   * - ``LEVEL.gds``
     - both
     - Routed layout, the final stage's GDS. The top's contains the bands.
   * - ``LEVEL.v``
     - both
     - Gate-level Verilog netlist without supply pins, written from the
       final database.
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - both
     - Extracted parasitics of each corner.
   * - ``LEVEL_func.sdc``, ``LEVEL_capture.sdc``, ``LEVEL_shift.sdc``
     - both
     - Constraints of each mode, with its case analysis on ``test_mode``
       and ``scan_en``.
   * - ``chm_band.lef``
     - band
     - Abstract: outline, pins and obstructions.
   * - ``chm_band_slow.lib``, ``chm_band_typ.lib``,
       ``chm_band_fast.lib``
     - band
     - Timing model of each corner.
   * - ``chm_band_CORNER.insertion``
     - band
     - Mean register arrival of ``core_clk`` and ``smp_clk`` at that
       corner (Section 5).
   * - ``LEVEL.sha256``
     - both
     - Checksums of the files above.

The chip can time the block with the band's timing model in place of each
band, or flat. For flat timing it reads both netlists, links ``chm_top``,
and reads the top's SPEF and then the band's SPEF once for each of
``u_band0`` to ``u_band3`` (``read_spef -path``).

9.2 How the views are made
--------------------------

The band's abstract, timing models, insertion files and SPEF files are those
that ``make chm_band-views`` writes from the routed band, one OpenROAD
session a corner. A session with several corners loaded would give every
model the slow corner's clock-to-output, which hides hold at the top. The
models are written without a driving cell on the inputs, so that no arc
counts one. The top's slow and fast SPEF files are those of its final stage,
and the typical one is extracted from the final database in a session of its
own with the same procedure. Every corner comes from one extraction with the
kit's rules, with the capacitance scaled by +12% at slow and -12% at fast.

Each mode's SDC is written in a session of its own, which reads the final
database and the slow and fast parasitics before the constraints. Each port
delay is referenced to the clock pin of the register nearest the mean
arrival (``-reference_pin``), so the constraints hold only with this
netlist's instance names. Unlike the band's timing models, the SDC files
keep ``sg13g2_buf_4`` as the driving cell of every input.

The output folder is emptied at the start of each run. The target fails
when a view is missing, when a view of the level is older than its final
database, when a SPEF file names another design, when a timing model is not
named for its corner or has the slow model's tables at the typical or fast
corner, when an SDC file lacks its mode's case analysis, or when the netlist
lacks the level's module.

``HANDOFF_BUILD`` names the build folder that is handed off (``build`` by
default), and its views are written to ``HANDOFF_BUILD/handoff``.

9.3 Views of the current databases
----------------------------------

``make handoff`` was run on two threads on the band of run R32 and the
top of run R35, both signed off (the top's views with
``make handoff-chm_top``). Each run's own checks passed: every file written,
no file older than its database, each SPEF of its level, each band
Liberty file of its own corner, and each mode's SDC with its mode pins.

==========  ========  ===========  ========
Level       Run       Time         Size
==========  ========  ===========  ========
chm_band    R32       5 min        220 MB
chm_top     R35       7 min        416 MB
==========  ========  ===========  ========

The band's views were written in one session a corner: its mean
``core_clk`` arrival reads 1.581 ns at slow and 0.700 ns at fast there,
as in the clock report of Section 5.

10 ECO
======

The kit update bans six cells (``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1``,
``sg13g2_inv_1`` and ``sg13g2_a22oi_1``) and raises the unit capacitance of
Metal1 to Metal5 by 10% in the technology LEF and in the extraction rules
(Malinau-CHM Specification, Section 11). It is taken by an ECO on each
level's signed-off database (Malinau-CHM Engineering Change Orders,
Sections 2 and 3).

The band's ECO (run E1, on the signed-off band of R29, and again in run
R33 on that of R32) found no delay cell
and no ``sg13g2_buf_1``. It changed 1,266 ``sg13g2_inv_1`` to
``sg13g2_inv_2`` in place and replaced 1,089 ``sg13g2_a22oi_1`` by
``sg13g2_a221oi_1``, whose extra input ``C1`` is held low by an
``sg13g2_tielo`` of its own. The replaced instances keep their names and
nets. Timing was then repaired on the raised capacitance with allowed cells
only, the changed cells were legalized with every other cell locked, and
only their nets and the nets on SRAM and port pins were routed again.
``banned-cells-chm_band`` finds no banned cell left.

The band's footprint is unchanged. ``check-frozen-chm_band`` finds the 3
SRAMs in their places and the outline and all 312 pins (the 310 signal pins
of Section 2.2, VDD and VSS) as signed off, and the feed points of the ECO
abstract equal those of Section 3. The band's timing before and after the
ECO is given below, each from the flow's extraction of that database, with
setup at slow, hold at fast and the insertion delay at slow with the clock
pin driven ideally.

========================  ==============  ==============  ============
Figure                    R29, kit rules  R29, updated    E1
                                          rules
========================  ==============  ==============  ============
Setup WNS                 +0.327 ns       +0.035 ns       +0.056 ns
Hold WNS                  +0.035 ns       +0.042 ns       +0.026 ns
Slew violations           0               2               0
core_clk insertion        1.250 ns        ..              1.282 ns
smp_clk insertion         0.903 ns        ..              0.916 ns
Cells                     111,218         111,218         111,856
Cell area                 913,853 um2     913,853 um2     928,755 um2
========================  ==============  ==============  ============

Every port group of the ECO band keeps 2.07 ns or more of setup slack at
slow, and its sign-off with the band's own limits ends in SIGNOFF PASS
(run E1). Run R33 built it again with the ECO's timing and repair steps
reading the SDC after the SPEF: 111,855 cells, cell area 928,813 um2,
setup +0.061 ns and hold +0.026 ns at sign-off, whose run under the
release bars ends in SIGNOFF PASS chm_band_eco (31 checks). The top's ECO does not balance the band clock pins again, so the
later band clocks (0.032 ns on ``core_clk``, 0.013 ns on ``smp_clk``) come
out of the 0.1 ns balance of Section 5.

``make chm_band-eco`` writes the ECO band's views to
``build/chm_band_eco/views`` with the updated kit, so its SPEF files carry
the raised capacitance and its timing models and insertion files the timing
above. ``make chm_top-eco`` runs the same steps on the signed-off top with
those views as its bands, in ``build/chm_top_eco``, and its GDS contains the
ECO band. ``make handoff-eco`` then writes the files of Section 9.1 for both
ECO databases to ``build/handoff_eco/LEVEL``.

The top's ECO runs on the signed-off top of R35 (runs R34 and R35, and
earlier tries on R33b's top in run R33). It replaced 20
``sg13g2_buf_1``, 3,070 ``sg13g2_inv_1`` and 1,764 ``sg13g2_a22oi_1``,
left no banned cell, and kept the 9 macros, the outline and all 325 pins
as they were (``check-frozen-chm_top``; sign-off's frozen check: 0
changes of ports, pins, pin order, outline, logic and clock tree). Its
global route works around the kept wires with the top's layer adjustment
at 0.05, and five repair rounds on its extracted routes follow (ECO notes,
Section 3.1). Its sign-off run (run R37) ends in SIGNOFF PASS
chm_top_eco with 31 checks: setup +0.099 ns at slow, hold +0.043 ns,
382.68 mW, DRC, LVS and electrical clean. Flat timing across the ECO
levels passes in every mode at slow and fast (func setup +0.042 ns into
band 3's code response registers, hold +0.026 ns at fast). Its hand-off
views are written by ``make handoff-eco``.

The band-to-top paths, which Section 6 expects to absorb the raised
capacitance first, show it. Setup at slow on the band code paths, from
the flow's extraction of each database:

=============================  ==============  ===============
Database                       band code in    band code out
=============================  ==============  ===============
R35 top, kit rules             +0.682 ns       +0.500 ns
R35 top, updated rules         +0.249 ns       +0.076 ns
ECO, routed, before repair     -0.245 ns       ..
ECO, after the first round     +0.126 ns       +0.253 ns
ECO, after the second round    +0.156 ns       +0.200 ns
ECO, after the fifth round     +0.349 ns       +0.227 ns
=============================  ==============  ===============

The rounds from the third on also relieve the band input pins whose
slew hides part of their slack inside the band (ECO notes, Section 3.2),
so the code inputs' slack at the top rose where flat timing had read
-0.327 ns after the second round.

