===========================
Malinau-CHM Specification
===========================

1 Design
========

Malinau-CHM is the tracking channel matrix of a space GNSS receiver for LEO
satellites and launchers. It takes four bands of 3-bit I and 3-bit Q samples
at 20.46 Msps from the front end on the west edge and tracks 64 channels, 16
in each band, with nine complex correlator taps per channel for
multipath-mitigating double-estimator tracking. It closes the carrier, code
and subcarrier loops in hardware and streams observables south to the DMA
fabric on AXI4-Stream, while the processor configures it over APB3. The
sample format, the correlator set and the time base follow "Next Generation
AGGA-4 GNSS Core" (Chapter 6, GNSS Receiver, Section 6.3.3), and the code
generators with memory codes and secondary codes follow "More Compass
Points" (Figure 2, Generic Code Generator). The block is built on IHP SG13G2
at 117.6 MHz (8.50 ns) in two levels: one band partition, hardened once and
placed four times, and the top.

The main figures are listed below.

=============================  ==============================================
Quantity                       Value
=============================  ==============================================
Channels                       64, 16 per band
Bands                          4, one engine each
Samples                        3-bit I and 3-bit Q, 20.46 Msps per band
Core clock                     117.6 MHz (8.50 ns) at slow, 1.08 V, 125 C
Correlator taps                9 complex per channel
Pass                           at most 68 cycles per 256 samples
Engine load                    74%
Memory codes                   32 of 4,092 chips
Cells, estimate                about 74,000 placed (4 x 15,000 and 14,000)
SRAMs                          17 (3 in each band, 5 in the top)
Static IR drop                 at most 3% per rail
=============================  ==============================================

2 Levels, clocks, modes and resets
==================================

2.1 Levels
----------

The design has two levels, listed below. The cell counts are estimates until
the first synthesis.

=========  ===========================================================  ===============  =====
Level      Contents                                                     Cells            SRAMs
=========  ===========================================================  ===============  =====
chm_band   sample ring, carrier, replica, correlators, pass sequencer   15,000           3
chm_top    four chm_band (u_band0 to u_band3), tracking engine, code    14,000 own       5
           store, time base, APB, observables
=========  ===========================================================  ===============  =====

2.2 Clocks
----------

The three clocks below are asynchronous to each other. Every clock has 255 ps
of setup and 50 ps of hold uncertainty. In the test modes every clock runs at
25 MHz (40 ns).

=========  =========  =========  ======  ===============================================
Clock      Period     Frequency  Levels  Use
=========  =========  =========  ======  ===============================================
core_clk   8.500 ns   117.6 MHz  both    engine, tracking, code store, time base
smp_clk    48.876 ns  20.46 MHz  both    sample input registers and ring write port
apb_clk    20.000 ns  50 MHz     top     APB3 slave
=========  =========  =========  ======  ===============================================

2.3 Modes
---------

The modes are set by case analysis on two ports, as below.

=========  =========  =======  ===============================
Mode       test_mode  scan_en  Clocks
=========  =========  =======  ===============================
func       0          0        as in Section 2.2
capture    1          0        40 ns each
shift      1          1        40 ns each
=========  =========  =======  ===============================

2.4 Resets
----------

Each domain has an active-low reset, asserted asynchronously and released
through one synchronizer in the top, two cycles of its own clock after the
pin rises. The released ``core_rst_n`` and ``smp_rst_n`` go to the four bands
as timed inputs with recovery and removal checked, so all bands leave reset
on the same edge. In the test modes the synchronizers are bypassed. A reset
of one domain alone leaves the others running, with the outcomes below.
Each domain sees another's reset through a flag that falls and rises on
its own clock, and no register uses the other domain's reset as data.
Both ends of every handshake between two domains return to their reset
values when either domain is in reset, and neither end takes new work
until the other has done so. No request is therefore replayed or
invented, and no port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Outcome of this reset alone
     - Ports that take no transfer
   * - ``core_rst_n``
     - Core registers of the top and the bands return to their reset
       values and every SRAM keeps its contents. The engine restarts at
       the most recently completed block.
     - APB accesses complete with ``apb_pslverr`` and no effect,
       ``obs_tvalid`` is low and a record partly sent is cut.
   * - ``smp_rst_n``
     - The ring restarts at word 0. The pass in flight ends normally and
       the rest of its round is cancelled, and the pending commit, armed
       updates and start flags are cleared. The time base marks the gap.
     - Samples presented during the reset are dropped.
   * - ``apb_rst_n``
     - The APB side of the crossing is cleared and the core side follows
       it. The core domain keeps tracking.
     - No APB access is taken.

The cycle-level rules, including the first access after each reset, are
given in the Malinau-CHM Interface Specification (Resets), and the ring's
restart in Section 3 under Sample ring.

3 Band partition
================

3.1 Units
---------

Each band runs one engine that time-multiplexes 16 channels. Its units are
listed below in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``chm_ring``
     - Packs four samples per 32-bit word on ``smp_clk`` into the two-port
       ring (four 256-sample blocks), carries a Gray-coded word pointer
       into the core domain, detects overrun and runs the restart protocol.
   * - ``chm_carrier``
     - Carrier NCO with four lane phases per cycle, sine and cosine lookup,
       and complex wipe-off of four samples per cycle.
   * - ``chm_replica``
     - Code and subcarrier NCOs for four lanes, a two-chip-per-cycle LFSR
       pair, the memory-code window, the secondary code, shaped gating at
       chip transitions and the nine tap replicas per lane.
   * - ``chm_correlator``
     - Nine complex taps (E, P and L subcarrier at prompt code, E and L code
       at prompt subcarrier, two shaped, VE and VL), lane adder trees, pass
       accumulators split at the integration boundary and a holding set for
       the read-modify-write.
   * - ``chm_sequencer``
     - Pass schedule, channel state prefetch and write-back, staged channel
       writes, the sums read-modify-write and dump, the control port, event
       flags and code fetch.

3.2 SRAMs
---------

Each band holds three SRAMs behind wrappers, which tie ``A_DLY`` and
``B_DLY``, the BIST inputs and the byte masks. Every write is a full word, so
the byte masks are tied. The SRAMs are listed below with their LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 9 30 15 46

   * - Instance
     - Macro
     - Size (um)
     - Contents
   * - ring
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 1,024 samples. Port A is written on ``smp_clk`` and port B read on
       ``core_clk``.
   * - state
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - Channel state records (phases, rates, code state), 16 words per
       channel.
   * - sums
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - Live and dumped 24-bit I and Q sums, one tap per word and 18 words
       per channel (288 words), epoch latches (64 words) and one staging
       record (16 words).

3.3 Lanes
---------

``LANES`` sets the size of the engine, and the channels per band follow as
``4 * LANES`` at equal engine load. A pass processes one 256-sample block
for one channel in ``256/LANES`` streaming cycles plus 4 cycles of overhead.
A block arrives every 1,471.4 core cycles (256 samples at 20.46 Msps and
117.6 MHz). The table below shows why ``LANES`` is 4. The engine load is the
passes of one block over the block period, and the state and loop words are
counted against 256-word memories.

======  ========  ========  ===========  ===========  ===========  ==========  ==========
LANES   Channels  Channels  Pass cycles  Engine load  Ring words   State       Loop
        per band  in all    (max 68)                  a cycle      words       words
======  ========  ========  ===========  ===========  ===========  ==========  ==========
2       8         32        132          72%          0.50         128         128
3       12        48        90           73%          0.75         192         192
4       16        64        68           74%          1.00         256         256
5       20        80        56           76%          1.25 (over)  320 (over)  320 (over)
======  ========  ========  ===========  ===========  ===========  ==========  ==========

Only 4 lanes meet the 68-cycle pass, the 64 channels, the single ring read
port and the fixed memories. ``LANES`` is a package constant, asserted to be
4 at elaboration. At 4 lanes the 16 passes of a block take 1,088 of its
1,471.4 cycles (74%).

The band's behaviour is given cycle by cycle in the Malinau-CHM Band Engine
Specification (ring, pass schedule, memory port schedules, commits, rate
updates, dumps, events and resets) and its arithmetic bit by bit in the
Malinau-CHM Engine Datapath Specification (channel record, carrier, code
generator, NCOs, tap replicas, correlator and epoch latch). Its control
space is given in the Malinau-CHM Band Control Space.

4 Top units
===========

The top holds the common services of the four bands, listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``chm_tracking``
     - Composite discriminator and carrier, code and subcarrier loop
       filters for all 64 channels, with loop state in one 256x64 (four
       words per channel, cleared on enable), a hold bit per channel under
       which APB may write the loop state, and rate updates sent back to the
       band.
   * - ``chm_code_store``
     - Four 512x64 banks holding 32 memory codes of 4,092 chips (64 words
       each, word-interleaved over the banks), served to the bands in fixed
       slots.
   * - ``chm_time_base``
     - 48-bit sample counter with modulo compares and a preset, the
       measurement epoch (internal or ``epoch_in``) and ``pps_out``.
   * - ``chm_apb``
     - APB3 slave on ``apb_clk`` with a toggle handshake and held data into
       the core domain.
   * - ``chm_observables``
     - Reads observable and correlator records from the bands when its flop
       FIFO has room for a whole record and sends them on AXI4-Stream. A
       record overtaken by a newer epoch or dump before it was read is
       counted as lost.

The top's five SRAMs are the four code-store banks
(RM_IHPSG13_1P_512x64_c2_bm_bist) and the loop state
(RM_IHPSG13_1P_256x64_c2_bm_bist).

The discriminators, loop filters and update timing are given bit by bit in
the Malinau-CHM Tracking Engine Specification, and the code store, time
base, APB crossing, band control arbiter and observables unit in the
Malinau-CHM Top Services Specification. The registers and records are in
the Malinau-CHM Interface Specification.

5 Timing budgets
================

5.1 Basis
---------

The budgets below bind the microarchitecture and the floorplan. Figures are
at slow (1.08 V, 125 C) with 5% OCV unless stated. Hold is also taken at
fast, where the kit's SRAM models are at 1.32 V and -55 C and the standard
cells at 1.32 V and -40 C, as in the flow. The SRAM and register figures are
read from the kit's Liberty files by ``doc/derive_budgets.py`` at 0.1 ns
clock and data slew and 10 fF on DOUT, and the tables that it prints are
marked as generated. They rest on Liberty models alone, without extracted
parasitics, so the placed and clock-tree runs replace them.

The table below, generated by ``doc/derive_budgets.py``, gives the SRAM
arcs. Ring port A is written on ``smp_clk`` and port B read on ``core_clk``.

.. Generated by doc/derive_budgets.py

=========  ======  ==========  ==========  =========  =========  ========
SRAM port  Corner  CK to DOUT  ADDR setup  ADDR hold  DIN setup  DIN hold
=========  ======  ==========  ==========  =========  =========  ========
ring A     slow    5.32        -0.60       0.85       -0.81      0.98
ring B     slow    5.32        -0.60       0.85       -0.81      0.98
state      slow    5.22        -0.60       0.85       -0.77      1.00
sums       slow    6.48        -0.60       0.85       -0.77      0.99
ring A     fast    1.94        -0.18       0.34       -0.21      0.34
ring B     fast    1.94        -0.18       0.34       -0.21      0.34
state      fast    1.92        -0.18       0.34       -0.20      0.35
sums       fast    2.38        -0.18       0.34       -0.20      0.35
=========  ======  ==========  ==========  =========  =========  ========

The code-store banks and the loop state SRAM of the top have the figures of
the sums and state SRAMs.

5.2 Early SRAM clock
--------------------

Every DOUT bit goes straight into a register beside the SRAM pins, and every
ADDR and DIN pin is driven from a register beside them. Each SRAM clock pin
is taken from an earlier point of the tree than those registers, so that the
SRAM is clocked 0.5 ns before them at slow. The advance is a position in the
tree, so it scales with the buffer delay and comes to about 0.26 ns at fast.
It must be at least 0.45 ns and at most 1.2 ns at slow after routing,
measured as the mean arrival at the neighbouring registers less the arrival
at the SRAM clock pin. Routing moves the advance by up to 0.07 ns from the
tree's estimate, so the tree aims at 0.6 ns. The tables below take the
planned 0.5 ns. A larger advance adds room to the read path and to input
hold and takes it from input setup, which has over 7 ns. At 1.2 ns every SRAM budget below keeps more than 1 ns to spare
(7.25 ns of ADDR setup room at slow, and 1.21 ns of DOUT hold slack at
fast with the fast advance grown in proportion to 0.62 ns). The same rule
holds for ring port A on ``smp_clk`` and for the five SRAMs of the top.

The port register and the clock tree buffer that set these figures are given
below (ns, generated by ``doc/derive_budgets.py``).

.. Generated by doc/derive_budgets.py

================  ======  =======  =====  =====  ===========  =======
Cell              Corner  CK to Q  Setup  Hold   Tree buffer  Advance
================  ======  =======  =====  =====  ===========  =======
sg13g2_sdfrbpq_1  slow    0.37     0.34   -0.24  0.16         0.50
sg13g2_sdfrbpq_1  fast    0.17     0.14   -0.10  0.08         0.26
================  ======  =======  =====  =====  ===========  =======

The advance gives the read path its room. The read path runs at slow from the
SRAM clock to the register beside DOUT, and the slack below (ns, generated)
is what is left for the DOUT wire.

.. Generated by doc/derive_budgets.py

=========  ==============  ==============  ===============
SRAM port  CK to DOUT +5%  Balanced clock  0.50 ns advance
=========  ==============  ==============  ===============
ring B     5.59            2.32            2.82
state      5.48            2.43            2.93
sums       6.80            1.10            1.60
=========  ==============  ==============  ===============

The advance also covers most of the SRAM input hold. The inputs below are
launched from a register beside the pin with no wire (ns, generated). A
negative hold slack is delay to be added, and the setup room is what the
address and data logic and wire have after the advance.

.. Generated by doc/derive_budgets.py

=========  ====  =========  ==========  =========  ==========  ===============
SRAM port  Pin   Hold slow  Slack slow  Hold fast  Slack fast  Setup room slow
=========  ====  =========  ==========  =========  ==========  ===============
ring A     ADDR  0.85       -0.05       0.34       0.04        48.33
ring A     DIN   0.98       -0.19       0.34       0.04        48.54
ring B     ADDR  0.85       -0.05       0.34       0.04        7.95
state      ADDR  0.85       -0.05       0.34       0.04        7.95
state      DIN   1.00       -0.20       0.35       0.02        8.13
sums       ADDR  0.85       -0.05       0.34       0.04        7.95
sums       DIN   0.99       -0.20       0.35       0.02        8.12
=========  ====  =========  ==========  =========  ==========  ===============

With balanced clocks the slow corner would need 0.55 ns on every ADDR pin and
0.70 ns on every DIN pin. With the advance, ADDR is 0.05 ns short, which its wire
usually covers, and DIN still needs about 0.2 ns at slow, on 160 DIN pins per band (32 of the
ring and 64 each of the state and sums SRAMs). The hold repair there is
sized for the kit update, which bans the delay cells. Two ``sg13g2_buf_2``
(0.14 ns each at slow) cover one pin, and the whitespace along each SRAM's
pin edge keeps room for them. At fast, with the planned 0.5 ns advance,
every input has positive slack with no wire, because the hold requirement
falls faster than the advance. At the window's lower end of 0.45 ns the
fast advance is 0.234 ns and DIN is 0.006 ns short with no wire, which its
wire from the register covers and sign-off's hold check at fast confirms.

The early clock moves the SRAM's launch ahead of the capturing register,
which matters only for hold at fast. The slack below (ns, generated) leaves
a wide margin.

.. Generated by doc/derive_budgets.py

=========  ==========  ==========
SRAM port  CK to DOUT  Hold slack
=========  ==========  ==========
ring B     1.91        1.59
state      1.88        1.57
sums       2.35        2.01
=========  ==========  ==========

5.3 Band-to-top paths
---------------------

Every band port is registered inside the band, and every top register that
faces a band port is the first or last of its path, so each band-to-top path
has a whole cycle. Every such path must have at least 0.4 ns of setup slack
at slow in the signed-off database, because the kit update raises the Metal1
to Metal5 capacitance by 10% and these long routes take it first. The budget
below (ns, generated by ``doc/derive_budgets.py``) gives the route and clock
skew room that is left.

.. Generated by doc/derive_budgets.py

======================================  =====
Item                                    Value
======================================  =====
Period                                  8.50
Launch CK to Q +5%                      0.39
Capture setup                           0.34
Setup uncertainty                       0.255
Margin held for the kit update          0.40
Route and clock skew budget             7.11
Wire delay the margin covers at +10% C  4.00
======================================  =====

The 0.4 ns covers a 10% rise on up to 4 ns of wire-dominated delay, which no
buffered route of the block approaches. Long runs along the spine may use
TopMetal1 between its straps, which the update leaves unchanged.

5.4 Code-store slot
-------------------

The code store serves all four bands without arbitration. In cycle *t* bank
*k* belongs to band ``(k + t) mod 4``, from a free-running slot counter whose
phase each band receives on ``code_phase``. A band waits at most 3 cycles for
its slot, drives its request from a port register straight to the bank and
receives the read data through a register in the top. The table below
follows a fetch that the band decides in cycle 0 and that waits *w* cycles
(0 to 3) for its slot. Every step is one register-to-register path of
Sections 5.2 and 5.3.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - End of cycle
     - Event
     - Path
   * - *w*
     - The request register loads, ``code_phase`` having named the wanted
       bank.
     - band logic
   * - *w* + 1
     - The bank captures the address in the band's own slot.
     - band to top, 7.95 ns room after the advance
   * - *w* + 2
     - The top's data register captures the word.
     - CK to DOUT 6.80 ns, 1.60 ns slack with the advance
   * - *w* + 3
     - The band's input register captures the word.
     - top to band, 7.11 ns route budget

With *w* at most 3 the word is in the band's input register at the end of
cycle 6. APB writes and reads use the slots that no band claims.

5.5 Pass and sums-port schedule
-------------------------------

Every block gets a fixed round of 16 slots, and every slot loads and writes
back its channel's state whether the channel is enabled or not. The engine
works in windows of 68 cycles, each holding the pass of one slot, the drain
of the slot before it and the prefetch of the slot after it, so a round
takes 18 windows. At the end of each pass the partial sums move in one cycle
into a holding set, from which the read-modify-write into the sums SRAM runs
during the drain. The load on the two single-port SRAMs is summarized below,
in port cycles of one window. The cycle-by-cycle schedule is given in
Section 3 under Pass schedule and Memory port schedules.

==========================================  ===========  ======
Item                                        Cycles       Port
==========================================  ===========  ======
Pass, streaming and overhead                64 + 4 = 68  ..
State write-back and prefetch, at most      27           state
Live sums read-modify-write                 9 + 9 = 18   sums
Dumped sums at an integration boundary      9            sums
Epoch words of the channel                  4            sums
Staging record at a commit, load and copy   11 + 9 = 20  sums
Sums port, at most                          51           sums
Left for the control port, at least         17           sums
==========================================  ===========  ======

A round takes 18 x 68 = 1,224 of the 1,471.4 cycles of a block, and its 16
passes take 1,088 (74%). At least 247 cycles of every block are free of the
sequencer.

5.6 Other budgets
-----------------

The remaining budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Path
     - Budget
   * - NCO phase to the 72 tap selects
     - One pipeline stage for the lane phases and one for the selects, with
       the phase registers duplicated per tap group.
   * - Every path
     - 255 ps setup and 50 ps hold uncertainty, with scan flops and clock
       gates in from the first placed run.
   * - Band ports
     - Registered at both ends. Input and output delays of the band are set
       from Section 5.3 and the clock insertion delay of Section 8.

The top's port budgets are given below. They count from the mean clock
arrival at the registers. Every input is driven by ``sg13g2_buf_4`` and every
output loaded with 20 fF.

=====================================  ========  =====================
Ports                                  Clock     Input and output delay
=====================================  ========  =====================
``smp_data``, ``smp_valid``            smp_clk   22 ns input
``apb_*``                              apb_clk   9 ns
``obs_*``                              core_clk  4.7 ns
``epoch_in``, ``pps_out``              core_clk  3.4 ns
test ports, and all ports in test      ..        25% of 40 ns
=====================================  ========  =====================

6 Floorplan
===========

6.1 Sizes
---------

The die is a 1.4:1 rectangle. The four bands sit in a 2x2 arrangement,
mirrored about a vertical spine of top logic that runs from the south edge to
the north edge, with 40 um between the bands of a column. The keep-out for
the chip's process monitor is a square of one-eighth of the die width at the
northeast corner, with no cells, no signal routing and no supply straps, so
a strip of that height along the north edge is top region. The sizes follow
from these rules:

* The band's starting utilization is its standard-cell area after scan
  insertion over its placeable area (the band less its SRAMs and their
  40 um halos). It is 52%, and every flop counts at 63.5 um2, the area of
  ``sg13g2_sdfrbpq_1``, the scan flop with reset.
* The spine is at least the SRAM width of 784.48 um plus two halos plus a
  logic and routing column of 68 um on each side, 1,000.5 um in all.
* With bands of height *h* and a core margin *m* of 45 um, the die height
  is (2h + 40 um + 2m) / (1 - 1.4/8). The die width is 1.4 times that, and
  it must also hold two bands, the spine and two margins.
* The band's shape is chosen so that both conditions on the die bind at
  once, and its height is a whole number of 3.78 um rows.
* The top's column is 300 um on each side. With 68 um columns the top's
  global route overflowed past the store (run R19), where about 1,250
  nets cross each cut through the store and the columns and TopMetal1 give
  about 600 tracks. The die is therefore widened around bands of the size
  above, its height follows from the aspect ratio, and the strip above the
  bands is taller than the keep-out.

The flow's sizing script (``flow/floorplan_size.py``) reads the band's
synthesized netlist, counts every flop at the scan flop's area, and prints
the table below, which the floorplan stages read. The figures are from the
synthesis of the band at commit 83c1439, the frozen RTL (run R17 in the run
records). The buffers that ABC inserts are left out of the count, since
global placement removes them. The outline was frozen with that RTL, so the
script places every later netlist in the same outline and reports the
outline that the rules above would give it on a line of its own, together
with the starting utilization in the frozen outline, which the floorplan
check holds to 52% +- 1.

.. Generated by flow/floorplan_size.py build/chm_band/synth.v, RTL at commit 83c1439

===================================  ====================
Quantity                             Value
===================================  ====================
Cells in the synthesized netlist     82,068
ABC buffers left out                 43,781
Flops (scan)                         6,478
Cell area after scan                 755,620 um2
Placeable core at 52%                1,453,115 um2
SRAMs with halos                     486,084 um2
Band width x height                  1634.40 x 1228.50 um
SRAM stack with halos                647.09 um
Band starting utilization            51.7%
Spine width at 68 um columns         1004.48 um
Die width x height at that spine     4323.84 x 3088.26 um
Keep-out square at that die          540.96 um
Top spine width                      1464.48 um
Top die width x height               4784.16 x 3417.12 um
Top keep-out square                  598.08 um
Top strip above the bands            869.72 um
Channel between bands of a column    40 um
===================================  ====================

The plan estimated 15,000 cells and 2,170 flops a band, bands of about
1.2 x 0.95 mm and a die of about 3.45 x 2.46 mm. The first synthesis gave
about three times the logic, so the band and die are larger by the same
rules. The top holds about 47,500 cells after placement against the
plan's 14,000, which is why its spine needs the wider columns.

The top region is larger than the top's own logic needs, because the aspect
ratio, the keep-out strip and the 784.48 um SRAMs in the spine fix it.

6.2 Arrangement
---------------

Each band has its signal pins on its spine-facing edge, which is its east
edge at R0. The west bands are therefore placed R0 and MX and the east bands
MY and R180. The floorplan stage places u_band0 southwest at R0, u_band1
northwest at MX, u_band2 southeast at MY and u_band3 northeast at R180, with
the keep-out square at the northeast corner of the die.

The channels between the bands of a column are for routing. Soft placement
blockages keep logic out of them and admit the cells that the repairs of
detailed placement put there. The samples enter on the west edge at the
channel between the west bands and run east to the spine.

The code store sits at mid-height in the spine, with its code pins where
the gaps between its banks meet the band edges. The banks stand in two
pairs, and each pair faces its pins into a 120 um channel, which its buses
leave at both ends. The east band column stands up to one strap pitch
(75.6 um) west of the die edge so that its TopMetal1 straps continue the
west column's grid, which narrows the spine to 1,390.16 um. The spine
SRAMs keep the 40 um halo on their pin edges and 8 um at their sides,
which leaves a 294.84 um logic and routing column on each side of the
store. The tracking engine and its SRAM sit above the store, and the APB,
observables and time base at the south end by their pins.

6.3 Band interior
-----------------

Inside a band the three SRAMs are stacked along its outer edge, unrotated (R0
or MX), so that their Metal4 supply pins stay vertical under the Metal5
straps. Every signal pin of these SRAMs is on one long edge, and each SRAM's
pin edge faces a logic region that opens onto the spine-side column of logic.
The SRAM stack with halos takes 687 um of the band's height, and the logic
column beside it takes the rest of the width.

6.4 Pins and layers
-------------------

The pins are placed by edge as below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Edge
     - Pins
   * - ``chm_top``
     - west
     - ``smp_clk``, ``smp_rst_n``, ``smp_data``, ``smp_valid`` (27 pins)
   * - ``chm_top``
     - south
     - ``core_clk``, ``core_rst_n``, ``apb_*``, ``obs_*``, ``epoch_in``,
       ``pps_out``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
       (296 pins)
   * - ``chm_top``
     - north, east
     - none
   * - ``chm_band``
     - spine-facing (east at R0)
     - every signal pin (310 pins)
   * - ``chm_band``
     - top face
     - supply pins on TopMetal1

The band's clock pins lie on its spine-facing edge at 762.7 um
(``core_clk``) and 784.1 um (``smp_clk``) from its south edge at R0, where
the top's clock plan of Section 8 takes them.

The routing layers of each level are given below.

=========  ====================  =====================  ==============
Level      Signals               Grid                   Supply pins
=========  ====================  =====================  ==============
chm_band   Metal1 to Metal5      Metal5, TopMetal1      TopMetal1
chm_top    Metal1 to TopMetal1   Metal5, TopMetal1      TopMetal1
chip       ..                    TopMetal2              ..
=========  ====================  =====================  ==============

7 Power
=======

Both levels have their grid on Metal5 (horizontal) and TopMetal1 (vertical)
over Metal1 followpins. The band's supply pins are its TopMetal1 straps, and
the top's straps are aligned with them. Because the bands are placed in four
orientations, the band's strap pattern is symmetric about its centre lines,
so that it is the same in all four and the top's straps meet it everywhere.
The SRAMs' Metal4 supply pins are connected to the Metal5 straps that cross
them. TopMetal2 is the chip's. The chip feeds the block through TopMetal2
straps crossing the TopMetal1 straps, and the assumed strap pitch, stated in
the Malinau-CHM Integration Notes, gives the feed points for IR drop. No
strap enters the keep-out.

The static IR drop of 3% per rail is divided between the levels, since their
drops add, as below.

=========  ==============  =================
Level      Share of drop   At 1.20 V
=========  ==============  =================
chm_band   1.5%            18 mV per rail
chm_top    1.5%            18 mV per rail
=========  ==============  =================

8 Clocks
========

``core_clk`` enters at the south end of the spine and is carried up the
spine to the four band clock pins and the top's registers. At the top each
band clock pin is driven by a branch of its own from the clock root, and
the top's register tree is held back behind buffers at the root until the
band pins lead the top registers' mean arrival by the band's insertion
delay, within 0.1 ns at slow, so that the top's registers and the band's
registers see the same edge. The band's Liberty model carries the measured
insertion delay, and each band view records the mean arrival at the band's
registers for its corner (``chm_band_CORNER.insertion`` beside the view). A
flat timing run across both levels checks the result.

The top's mean register arrival is therefore the longest branch plus the
band's insertion delay, and the budgets below follow from it. Every clock
path that two registers do not share carries the 5% derate at each end,
so a top latency *L* costs up to 0.1 *L* of the 8.50 ns period. The top's
latency is held to 3.2 ns at slow, which costs at most 0.32 ns and leaves
7.9 ns for logic after the 0.255 ns uncertainty. On a band-to-top path the
derate and the 0.1 ns balance come out of the route and clock skew budget
of Section 5.3, which leaves 6.69 ns for the route. The band's own input
and output delays count from the mean arrival at each level's registers
(Section 5.6), so they do not depend on the insertion figure.

Both band clock pins lie on the band's spine-facing edge, ``core_clk`` at
762.7 um and ``smp_clk`` at 784.1 um from its south edge at R0 (Section
6.4). The longest branch runs from the root at the south end of the spine
to a north band's ``core_clk`` pin, about 1.78 mm up and 0.70 mm across,
with a buffer every 400 um. Seven stages of ``sg13g2_buf_16`` and wire take
about 0.17 ns each at slow with the kit's correlated wire values, and the
port and root buffer 0.25 ns, so the branch arrives at about 1.45 ns. This
is the top's branch limit. The figures are given below.

=====================================  ==============
Clock figure at slow                   Budget
=====================================  ==============
Top mean register arrival, core_clk    at most 3.2 ns
Longest band branch                    at most 1.45 ns
Band insertion delay, either clock     at most 1.75 ns
Band pin balance against the top       within 0.1 ns
=====================================  ==============

The band's insertion delay of 1.0 ns planned before the first routed band
was not derived from this plan and is replaced by the 1.75 ns above. Each SRAM's clock pin is taken from an earlier point of its tree,
by the advance of Section 5.2. At the top no clock layer crosses a macro,
so each SRAM's clock buffer stands at the mouth of the channel in front of
its clock pin, and its wire runs from there along the channel.

``smp_clk`` enters on the west edge beside the samples, runs east along the
channel between the west bands to the spine and reaches the four band
``smp_clk`` pins from there. ``apb_clk`` enters on the south edge and clocks
only the APB slave. The three clocks are asynchronous, and every crossing
between them is a synchronizer or a handshake of the units' own sections.

9 Test
======

Scan chains are built per clock domain, so no chain crosses a domain and no
lockup latch is needed. A chain has at most 500 flops. Clock gates take
their test enable from ``scan_en``. A chain never ends on a synchronizer's
first stage, so that no scan output follows a flop that captures an
asynchronous input. The band's scan ports are declared in its RTL. The
chains are listed below.

=========  ========  =======================  ==========================
Level      Chains    Clock domains            Ports
=========  ========  =======================  ==========================
chm_band   16        0 to 14 core_clk,        ``scan_in[15:0]``,
                     15 smp_clk               ``scan_out[15:0]``
chm_top    20 own    64 to 81 core_clk,       ``scan_in[83:64]``,
                     82 smp_clk, 83 apb_clk   ``scan_out[83:64]``
=========  ========  =======================  ==========================

Band *b* uses ``scan_in[16b+15:16b]`` and ``scan_out[16b+15:16b]`` of the top. In
the test modes every clock runs at 40 ns and the reset synchronizers are
bypassed.

10 Verification
===============

This specification and a bit-exact reference model come before the RTL. The
self-checking top-level testbench is written from the specification and
tests each band where it stands (instances ``dut.u_band0`` to
``dut.u_band3``). It has at most twelve runs, selected by the plusarg ``test``.
Short codes and short integrations keep every run within seconds. The runs
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``workload``
     - All 64 channels tracking at 20.46 Msps against the reference model,
       with integration boundaries inside passes. Prints
       ``FIGURE pass_cycles N`` (the longest pass, at most 68) and gives the
       activity for power.
   * - ``resets``
     - Each reset alone in mid-traffic, after an odd and after an even
       number of APB accesses, with the engine in each of the four blocks,
       and an access in the first cycle after each reset ends. A core reset
       released at the ring pointer's wrap, after which every band numbers
       blocks alike and latches one epoch at one sample. A core reset in
       mid-round released early in a block, with band 0's status read as
       running just before the last cycle of the first round and as idle
       just after it. A sample reset asserted in the first cycle after the
       release of a core reset, which sets no restart flag and no gap.
       Built with ``CHM_BENCH_FORCE`` (``scripts/bench_skew.sh``), band 1's
       pointer is held one word late across the wrap, and two more core
       resets at the wrap hold it one word ahead of band 0's and one word
       behind through the alignment of the counts, so that the aligned upper bits
       step once up and once down. Built with ``CHM_BENCH_SMP_RESET``
       (``scripts/bench_smp_reset.sh``), the run holds four sample resets
       asserted just before a ``core_clk`` edge, and built with
       ``CHM_BENCH_APB_RESET`` (``scripts/bench_apb_reset.sh``), two APB
       resets asserted just before such an edge (Malinau-CHM Netlist and
       Layout Checks, Sections 9 and 10).
   * - ``lock``
     - Pull-in and lock of the loops, and an APB write to held loop state in
       each cycle of an update.
   * - ``codestore``
     - Memory-code fetches from all four bands at once, each returned
       within 6 cycles, and APB writes in free slots.
   * - ``backpressure``
     - ``obs_tready`` held low for 1,088 cycles across an epoch, with all
       64 records arriving whole.
   * - ``epoch``
     - Epoch and PPS, all bands latching the same epoch sample, and a time
       preset just before the 48-bit wrap.
   * - ``commit``
     - A commit one cycle before and one after the channel's load, and a
       late commit.
   * - ``enable``
     - One enabled channel, then two, a disabled channel configured and
       enabled, and enable over a sums SRAM filled with ones.
   * - ``boundary``
     - Integration boundaries at sample 0 and at sample 255 of a block,
       counted in chips, and the refusal of an integration of 129 chips.
   * - ``doppler``
     - Codes faster than 0.5 chip per sample, whose prompt moves three
       chips in some ring words, with every dump against the model, and the
       tracking engine's code rate reaching 0x8100_0000.
   * - ``reassign``
     - An enabled, tracking channel committed to a new signal with and
       without the hold bit, a disable and enable within three blocks,
       and staging writes refused while a commit is pending.
   * - ``overtake``
     - Record reads started a few cycles before the next drain rewrites the
       same words, at ten phases, with every record whole and the lost
       count against the model.

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
``chm_band`` and for ``chm_top``. The design is signed off when one run of
``make signoff`` gives SIGNOFF PASS at both levels and the project's own
scripts pass: the scan shift simulation through every chain, the four-state
reset simulation, the flat timing across both levels and the floorplan
check. Which finding of the design review each run covers is listed in the
Malinau-CHM Design Review Record.

11 Kit update
=============

The kit update arrives after sign-off. It bans the delay cells
(``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``),
``sg13g2_buf_1``, ``sg13g2_inv_1`` and the drive-1 four-input AOI and OAI
gates (``sg13g2_a22oi_1``, the library having no drive-1 four-input OAI),
and raises the Metal1 to Metal5 unit capacitance by 10% in the LEF and the
extraction rules. A script applies the update to a copy of the kit, and the
ECO script works on the signed-off databases. It replaces each banned
instance by allowed cells of the same function, placed in the whitespace
beside it, then extracts again and repairs timing with the new parasitics.
SRAM placement, band outlines and pins stay unchanged. The ECO database
passes sign-off at every level with the same limits.
