==============================
Malinau-CHM Integration Notes
==============================

1 Block
=======

Malinau-CHM is the 64-channel tracking channel matrix of the receiver, built
on IHP SG13G2 at 117.6 MHz. It is delivered to the chip as one hard block,
``chm_top``, which contains four placements of the hardened band partition
``chm_band``. The front end connects on the west edge and the RV32
processor and DMA fabric on the south edge. The block uses every layer up to
TopMetal1, and TopMetal2 is left to the chip. Its function, clocks and
registers are given in the Malinau-CHM Specification and the Malinau-CHM
Interface Specification.

The outline is given below. Its size follows from the synthesized band
and the spine's routing (Malinau-CHM Specification, Section 6.1).

===============================  ======================================
Item                             Value
===============================  ======================================
Shape                            rectangle, width 1.4 times height
Size                             4,784.16 um x 3,417.12 um
Keep-out                         598.08 um square at the northeast corner
Layers used by the block         Metal1 to TopMetal1
Layer left to the chip           TopMetal2
Supplies                         VDD, VSS
===============================  ======================================

2 Pins
======

Every signal pin is on the west or the south edge, as below. The exact
positions and layers are in the block's LEF abstract.

.. list-table::
   :header-rows: 1
   :widths: 12 60 10 18

   * - Edge
     - Pins
     - Count
     - Place on the edge
   * - west
     - ``smp_clk``, ``smp_rst_n``, ``smp_data[23:0]``, ``smp_valid``
     - 27
     - at the channel between the west bands, near mid-height
   * - south
     - ``core_clk``, ``core_rst_n``, ``apb_*``, ``obs_*``, ``epoch_in``,
       ``pps_out``, ``test_mode``, ``scan_en``, ``scan_in[83:0]``,
       ``scan_out[83:0]``
     - 296
     - along the foot of the central spine
   * - north, east
     - none
     - 0
     - ..

The chip drives every input from a cell no weaker than ``sg13g2_buf_4`` and
loads every output with at most 20 fF, the conditions under which the port
budgets of the Malinau-CHM Specification, Section 5.6, hold. Those budgets
count from the mean clock arrival at the block's registers, so chip timing
adds the block's clock insertion delay, which the block's SDC and timing
reports state.

3 Supplies
==========

The block has one supply pair, VDD and VSS, at 1.20 V nominal, and every
SRAM array supply is tied to VDD inside it. Its supply pins are its
TopMetal1 straps, which run north to south over the whole block except the
keep-out. The chip feeds the block through its own TopMetal2 straps, which
run east to west and cross the TopMetal1 straps, with TopVia2 at every
crossing.

The block's IR-drop analysis assumes chip straps of VDD and VSS on TopMetal2
at a pitch of 151.2 um for each net, with the VDD straps on the horizontal
centre line of each band and every 151.2 um from it, and the VSS straps
midway between them. Each crossing of a TopMetal2 strap with a TopMetal1
strap of its net is taken as an ideal feed point. The pitch is twice the
75.6 um pitch of the block's TopMetal1 straps of each net. The drop only falls as the feed points come closer, so an
analysis at this pitch also holds for any finer one, such as 100 um, while
an analysis at 100 um would not hold for a chip at 151.2 um. The chip must
place its straps at this pitch or finer, or the block's analysis must be
run again with the chip's pitch. Within the block the static drop is at
most 3% per rail from those feed points, 1.5% in the band and 1.5% in the
top. The drop up to the feed points is the chip's.

4 Keep-out
==========

The northeast corner of the block is a square of one-eighth of the block
width on a side, reserved for the chip's process monitor. It contains no
cells, no signal routing and no supply straps on any layer below TopMetal2,
and the block's LEF abstract leaves it free of obstructions. Its west and
south sides face the block, so the monitor is reached from the chip across
the block's north or east edge. The chip may route over it on TopMetal2.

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

6 Resets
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

The exact first-access behaviour is given in the Malinau-CHM Interface
Specification (Resets).

7 Test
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

The test ports have input and output budgets of 25% of the 40 ns test
period.

8 Hand-off views
================

The views below are built by the block's Makefile from two databases: the
signed-off database, built with the kit as installed, and the ECO database,
built from it with the kit update of Section 9. Every view is delivered for
both.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - View
     - Level
     - Use
   * - Routed GDS
     - ``chm_top``
     - Layout of the block with its four bands, for chip assembly, DRC and
       LVS.
   * - Netlists
     - ``chm_top``, ``chm_band``
     - Verilog gate-level netlists, for chip LVS and gate-level
       simulation.
   * - LEF abstract
     - ``chm_band``
     - Outline, pins and obstructions of the band, as placed by the top.
   * - Liberty
     - ``chm_band``
     - Timing model of the band at the slow and fast corners, for timing
       the top and the chip.
   * - SPEF
     - ``chm_top``, ``chm_band``
     - Extracted parasitics, for chip timing.
   * - SDC
     - ``chm_top``, ``chm_band``
     - Constraints of each mode (``func``, ``capture``, ``shift``).

The SPEF of the ECO database is extracted with the updated capacitance, and
chip timing of the ECO database must use it.

The band's views are written by ``make chm_band-views`` into
``build/chm_band/views``, one OpenROAD session a corner (slow, typical and
fast), so that each timing model keeps its own corner's clock-to-output. The
models are written without a driving cell on the inputs, so that no input
arc counts one. Beside each model a file ``chm_band_CORNER.insertion`` gives
the mean clock arrival at the band's registers for ``core_clk`` and
``smp_clk`` at that corner. The timing model folds this delay into its
arcs, and the top uses the figure to clock each band pin early by that much.
The top's own views follow from ``make chm_top-route`` in ``build/chm_top``.

9 Kit update ECO
================

The kit update arrives after sign-off. It bans every delay cell
(``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and
``sg13g2_dlygate4sd3_1``), the drive-1 buffer and inverter (``sg13g2_buf_1``,
``sg13g2_inv_1``) and the drive-1 four-input AOI and OAI gates
(``sg13g2_a22oi_1``, as the library has no drive-1 four-input OAI). It also
raises the unit capacitance of Metal1 to Metal5 by 10%, in the LEF and in
the extraction rules. A script applies the update to a copy of the
installed kit, and the ECO is a script on the signed-off databases.

The ECO database has no banned instance at any level and meets every target
of the specification. SRAM placement, the band outlines and the pins are
unchanged, and so are the block's outline, pins, keep-out and supply pins, so
the chip's floorplan holds for either database.
