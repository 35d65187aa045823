==================================
Malinau-CHM Design Review Record
==================================

The architecture of Malinau-CHM was reviewed before design work. Concrete
cases were worked through it for three kinds of failure: ordinary operation
(O), limits, errors and mode changes (L), and budgets (B). Every finding was
checked against the architecture and the kit's Liberty and LEF files, and
every fix is part of the Malinau-CHM Specification. Findings B5 and B6
came from deriving the budgets and the floorplan from the kit's files
(``doc/derive_budgets.py`` and the flow's sizing script ``flow/floorplan_size.py``).

Runs named ``test=...`` are runs of the top-level testbench, selected by
plusarg. The other entries are runs of the flow and the project's own
scripts. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A code phase written from acquisition was applied from block *k* or
       *k* + 1 depending on where the write fell in the schedule, an error
       of 256 samples (12.8 chips at 1.023 Mcps) far outside the DLL
       pull-in, and a field written in two APB halves could be split
       across a load.
     - serious
     - Writes go to a staging record and are committed with a start block
       at least two blocks ahead. A late commit sets an error flag and
       changes nothing.
     - ``test=commit``: a commit one cycle before and one after the
       channel's load, and a late commit, against the reference model.
       ``test=reassign``: staging writes refused while a commit is
       pending, a tracking channel committed to a new signal, holds
       released at the first status read of the round over the start
       block + 2 and at least 2,149 cycles after the previous signal's
       last dump record, and a commit dropped when an overrun skips its start
       block.
   * - O2
     - Four bands in step produce about 0.35 record words per cycle at an
       epoch, so a 32-word flop FIFO overflows after about 90 cycles of
       ``obs_tready`` low.
     - serious
     - Epoch latches and dumped sums stay in the sums SRAM behind event
       flags. A record is read only when the FIFO has room for all of it,
       and one overtaken by a newer epoch or dump is counted as lost.
     - ``test=backpressure``: ``obs_tready`` low for 1,088 cycles across
       an epoch, with all 64 records arriving. ``test=overtake``: records
       read while the next drain rewrites their words, and a full buffer.
   * - O3
     - The single-port 512x64 cannot take 18 read-modify-writes (27 at a
       boundary) at 6.3 to 6.7 ns access in the 4 overhead cycles, so
       passes would take 73 to 75 cycles against 68.
     - serious
     - A holding set is loaded in one cycle at the end of each pass, and
       the read-modify-write runs from it in the next window, within a
       sums-port schedule of at most 51 of 68 cycles.
     - ``test=workload``: ``FIGURE pass_cycles`` at most 68, with
       boundaries inside passes.
   * - O4
     - An APB write to a channel's loop integrator at cycle *T* is
       overwritten by the engine's write-back of an update that read the
       old value at *T* - 20.
     - moderate
     - A hold bit per channel. APB writes loop state only while the
       channel is held.
     - ``test=lock``: an APB write in each cycle of an update.
   * - L1
     - After three writes both toggles of the APB crossing are 1.
       ``core_rst_n`` clears the core side to 0, and on release the core
       replays the last write, while ``apb_rst_n`` alone drops the request
       toggle and invents a write of the held data.
     - serious
     - Both ends of every cross-domain handshake are cleared while either
       domain is in reset, and an access meets ``apb_pslverr`` while
       either side is in reset.
     - ``test=resets``: each reset alone after an odd and after an even
       number of accesses, with no register changed, and the first access
       taken at the fifth and sixth ``apb_clk`` edges after ``core_rst_n``.
   * - L2
     - ``smp_rst_n`` clears a Gray pointer of 1111_1011 in one step, so
       the core's synchronizer can read 160 or 93. A clean 0 with the read
       pointer at 128 makes stale samples look like two new blocks, and
       ``core_rst_n`` with the writer past word 210 overruns block 0 within
       138 cycles.
     - serious
     - The sample side's reset crosses as its own synchronized flag, the
       pass in flight ends normally, both sides restart at word 0 and the
       time base marks the gap. After ``core_rst_n`` the engine starts at
       the newest complete block.
     - ``test=resets``: ``smp_rst_n`` and ``core_rst_n`` each alone, with
       the engine in each of the four blocks, and ``core_rst_n`` released
       at the wrap of the ring pointer.
   * - L3
     - With disabled slots skipped and one channel enabled, pass *k* + 1
       is prefetched before pass *k* is written back, so every phase is
       256 samples behind. A disabled channel is never loaded, so its
       configuration waits forever and blocks the bus.
     - serious
     - A fixed round of 16 slots per block, in which every slot loads and
       writes back its state whether enabled or not.
     - ``test=enable``: one enabled channel, then two, against the
       reference model, and a disabled channel configured and enabled.
       ``test=reassign``: a channel disabled and enabled again within
       three blocks.
   * - L4
     - Two and three lanes give 132- and 90-cycle passes against 68. Five
       lanes need 320 words of channel and of loop state in 256-word
       memories and 1.25 ring words per cycle from one port.
     - serious
     - ``LANES`` is a package constant asserted to 4 at elaboration, and
       the specification derives the table.
     - The elaboration assertion in every run, and the Malinau-CHM
       Specification, Section 3.3.
   * - L5
     - With 25 of 32 FIFO words full, a 20-word record meets a full FIFO at
       its 8th word and either stalls tracking or loses its tail and
       ``obs_tlast``.
     - moderate
     - A record is admitted only whole (the fix of O2).
     - ``test=backpressure``, as O2.
   * - L6
     - At 10.23 Mcps a 20,460-sample integration ends on a block edge
       every 64 periods. A pass that detects the wrap only between its own
       samples misses it, and the integration runs two periods.
     - moderate
     - The pass that holds the first sample of the new integration owns
       the boundary, and integration lengths under 130 chips are refused,
       so a pass, which moves the code at most 129 chips, meets at most
       one boundary.
     - ``test=boundary``: boundaries at sample 0 and at sample 255 of a
       block. ``test=doppler``: integrations in chips at code rates above
       0.5 chip per sample.
   * - L7
     - With a reset synchronizer per band, reset skew can release band 0
       and band 3 on successive ``smp_clk`` edges, so one sample index
       means samples 48.9 ns apart in different bands.
     - moderate
     - One synchronizer per domain in the top, whose released reset is
       timed into the bands with recovery and removal checked.
     - ``test=epoch`` and ``test=resets``: all bands latch the same epoch
       sample, also after ``core_rst_n`` at the wrap of the ring pointer.
       Recovery and removal in the flat timing run.
   * - L8
     - The 48-bit sample counter wraps after 159 days, and a PPS due just
       past the wrap compares as small and fires at once.
     - moderate
     - Modulo compares and a counter preset.
     - ``test=epoch``: a preset just before the wrap, with epoch and PPS
       across it.
   * - L9
     - The sums SRAM is random at power-up and stale after a re-enable, so
       the first dump and the loop state built on it are wrong.
     - moderate
     - The first pass after enable writes the live sums rather than adding
       to them, and enable clears the loop state.
     - ``test=enable`` in the gate-level simulation, which starts every
       SRAM at all ones.
   * - B1
     - With 0.90 mm bands the east column needs 1,840 um plus a 387.5 um
       keep-out strip for a 3.1 mm wide die, 2,227.5 um against a
       2,200 um die before core margins.
     - serious
     - The die height is (2h + 40 um + 2m) / (1 - 1.4/8) and the width
       1.4 times that.
     - ``flow/floorplan_size.py``, the floorplan check on the placed
       top (runs R14 and R19), and the layout check on the final top
       (run R23).
   * - B2
     - A 1.13 x 0.90 mm band with three stacked SRAMs and 40 um halos
       leaves 446,641 um2 to place in, room for about 1,540 scan flops
       among 15,000 cells at 52%, while its registers come to about 2,170.
     - serious
     - The band's area follows from its flop count at 63.5 um2 per scan
       flop, recomputed at the first synthesis. The estimate is about
       1.19 x 0.96 mm.
     - The first synthesis's cell and flop counts through
       ``flow/floorplan_size.py`` (run R05: 6,436 flops, band
       1929.12 x 1402.38 um), and the placed band's utilization in the
       floorplan check (52.1% after global placement).
   * - B3
     - 3,100 - 2 x 1,130 = 840 um of spine, or 805 um inside the margins,
       against 784.48 um SRAMs that need 864.5 um with 40 um halos, which
       leaves no rows beside the code store for the north-south traffic.
     - serious
     - The spine is the SRAM width plus two halos plus a logic and
       routing column on each side. The planned 68 um columns overflowed
       (run R19), so the top's columns are 300 um and the store's pin
       channels 120 um, with the die widened around the bands.
     - The floorplan check on the top, and its global route with no
       overflow beside the store: run R19 failed with 68 um columns
       (97,755 overflow), run R21 converged with 0 overflow on a
       1,390.16 um spine, and runs R22 and R23 routed the top on it with
       0 router markers.
   * - B4
     - The slow Liberty gives 0.85 ns hold on ADDR and up to 1.05 ns on
       DIN and BM, against 0.34 to 0.41 ns at fast, which was the figure
       budgeted. With balanced clocks about 0.8 ns must be added on some
       1,200 SRAM input pins, with the delay cells that the kit update
       bans.
     - serious
     - Byte masks are tied on full-word writes. Each SRAM is clocked about
       0.5 ns before its neighbouring registers, which also gives the
       6.80 ns derated read path room, and hold is budgeted at slow.
     - The placed and clock-tree runs: SRAM clock advance and hold at both
       corners, from the skew script and the timing report (runs R16 and
       R18: every band SRAM 0.531 to 0.680 ns early at slow after routing),
       and hold at every corner in the band's sign-off run (R18). At the
       top the SRAM clock buffers stand at the mouths of the store's
       channels (run R22: slew at the clock pins 0.05 to 0.09 ns on global
       routes, against up to 1.51 ns with the buffers at their taps), and
       the top's sign-off runs (R22, R23) give its hold at every corner.
   * - B5
     - The die estimate takes its width from its height alone. With the
       45 um core margin that its 2,460 um height implies, two 1.2 mm
       bands, the 1,000.5 um spine and two margins need 3,490.5 um, but
       1.4 x 2,460 um gives 3,444 um, so the spine would shrink to 954 um.
     - moderate
     - The band's shape is chosen so that the height and the width
       conditions on the die bind together. The estimate is bands of
       1,187.5 x 960.1 um and a die of 3,479.2 x 2,485.1 um.
     - ``flow/floorplan_size.py``, and the floorplan check on the placed
       top.
   * - B6
     - With the 0.5 ns advance and the launching register beside the pin
       (0.35 ns clock-to-Q after derating), DIN hold at slow is still 0.19
       to 0.20 ns short on 160 DIN pins per band. Hold repair there would
       use the delay cells that the kit update bans.
     - moderate
     - The whitespace along each SRAM pin edge keeps room for two
       ``sg13g2_buf_2`` per DIN pin (0.14 ns each at slow), and the ECO
       replaces any delay cell there by such a pair. The advance must be at
       least 0.45 ns at slow.
     - ``doc/derive_budgets.py``, the clock-tree run's hold at slow on the
       SRAM DIN pins, and the ECO run's count of banned instances.
   * - B7
     - The first synthesis gave 36,749 logic cells and 6,436 flops a band
       against the estimate of 15,000 cells and 2,170 flops, so a band of
       1.2 x 0.95 mm would start at about 140% utilization.
     - serious
     - The band and die are sized from the synthesized netlist by the same
       rules: bands of 1929.12 x 1402.38 um and a die of
       4916.64 x 3511.62 um.
     - ``flow/floorplan_size.py`` and the floorplan check on both placed
       levels (run R05).
   * - B8
     - Seven core-clock chains a band, as first planned, hold at most 3,500
       flops at 500 a chain, against about 6,400 core-clock flops; the first
       placed band had chains of 835 flops.
     - serious
     - Sixteen chains a band (15 on ``core_clk``, one on ``smp_clk``) and
       twenty for the top's own logic, 84 scan ports in all.
     - The floorplan check's chain trace: longest band chain 424 flops
       (run R05).

A second review of the same architecture worked six more cases through it.
The table below gives each with its outcome in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A 10.23 Mchip/s code at 20.46 Msps moves exactly two chips a ring
       word at zero Doppler. At +7 km/s it moves 2.000047, so once in
       about 21,400 words the prompt must move three chips, which a
       two-chip generator cannot do, and the code falls a chip behind its
       NCO every 4.2 ms. The tracking loop could not exceed 0.5 chip per
       sample either.
     - serious
     - The code rate limit is 0x8100_0000 (0.504 chip per sample). The
       generator produces up to three chips a word, and the tracking
       engine's code integrator is unsigned and limited to the same rate.
     - ``test=doppler``: codes at 0x8000_C3D2, 0x80C0_0000 and
       0x8100_0000 with three-chip words, every dump against the model,
       and the code rate clamped at 0x8100_0000.
   * - S2
     - An enabled channel is committed to a new signal at block *b*. Rate
       updates computed from the old signal's dumps for blocks *b* + 1
       and *b* + 2 are applied to the new signal, and the tracking loop
       state is kept because the enable did not change.
     - serious
     - An update applies only if its dump block is not earlier than the
       start block of the channel's latest commit, every armed update of
       the channel is discarded at the load, and every enabled commit
       clears the loop state.
     - ``test=reassign``: an enabled, tracking channel committed again
       with and without the hold bit, and a disable and enable within
       three blocks, against the model.
   * - S3
     - A second channel's staging writes overwrite the staging record
       while the first channel's commit is pending.
     - moderate
     - Already refused by the design: staging writes and a second commit
       are refused with an error flag while a commit is pending, and the
       pending state is readable in the band status word.
     - ``test=reassign``: a second channel's 16 staging writes while the
       first channel's commit is pending, refused and flagged, with the
       busy bit read.
   * - S4
     - Integrations counted in samples drift from the code period at
       non-zero code Doppler, so after about 86 s a 4 ms integration of
       a 4,092-chip code is split evenly by the data symbol edge and the
       prompt sum cancels.
     - serious
     - Integrations count prompt code chips, with the boundary at the
       first sample whose prompt enters chip ``int_length``. The minimum
       length is 130 chips, so a pass meets at most one boundary.
     - ``test=boundary``: boundaries at samples 0 and 255 in chips and
       the refusal of 129 chips. ``test=doppler``: many integrations
       under code Doppler against the model.
   * - S5
     - Under backpressure the top reads a dump record across the next
       drain's writes of the same words and sends taps from two dumps as
       one record, because the drain event reaches the observables unit
       one cycle after the last response.
     - moderate
     - A dump record whose words carry different block numbers, or whose
       event arrives by the cycle after its last response, is discarded
       and counted lost. No record is sent twice.
     - ``test=overtake``: reads started at ten phases just before the
       drain rewrites the words, every record whole, lost count against
       the model. Every run checks the nine block numbers of each dump
       record.
   * - S6
     - After a core reset alone, a band whose ring pointer resolves 255
       while another resolves 0 at the load numbers blocks four higher
       from then on, so its epoch latches and block numbers disagree with
       band 0's.
     - moderate
     - The time base relays band 0's sample count on ``epoch_sample``
       between epochs, and each band aligns its word count to it after a
       reset.
     - ``test=resets``: a core reset released at the pointer's wrap.
       ``scripts/bench_skew.sh``: the same run with band 1's pointer held
       one word late across the wrap, then held one word ahead and one
       word behind through the alignment, so the aligned count steps one
       wrap up and one wrap down.

The changes made to the specification after the RTL freeze were reviewed
from the requirements and the specification alone: the clock budgets of
Section 8 and the SRAM advance window of Section 5.2, the band's answer to
each commit, and the tracking engine's ten-cycle update and reassignment
margin. The table below gives each finding with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Top Services Section 3 still pulsed ``cfg_clear`` when a commit
       was handed to the band, before its answer, so a late commit that
       the band refuses zeroed a tracking channel's integrators and lost
       its lock.
     - serious
     - The text now states what the APB slave does: it waits for the
       commit's response and pulses ``cfg_clear`` only for a response
       with bit 0 set and the staged copy set, and then acknowledges.
     - ``test=commit``: a refused commit on a tracking channel leaves all
       four loop words unchanged.
   * - R2
     - The arbiter's sections still pushed a requester and counted the
       limit of eight for reads only, so a commit's answer would have
       been routed to the next reader and the APB access left waiting.
     - serious
     - Top Services Section 4, Interface Sections 2, 2.1 and 6.1 and Band
       Engine Section 11 now count every answered request (reads, commits
       and writes of staging word 0), as the RTL does.
     - ``test=commit``: 112 late commits of one channel while another
       channel of the same band dumps, every access complete and every
       record against the model.
   * - R3
     - A commit accepted and later dropped by an overrun or cleared by a
       sample restart leaves the loop state cleared while the channel
       keeps its old record, and the reassignment procedure never checked
       that the commit loaded.
     - moderate
     - Band Control Space Section 1.4 states that the clear follows
       acceptance and stays. Tracking Engine Section 5.5 clears the
       commit flags first, waits for commit done with pending low, and
       repeats the commit on an error or restart.
     - ``test=reassign``: band 0's tracking channel 1 is given a new
       signal by the procedure, and its accepted commit is cleared once by
       a restart of the ring, against the model, and dropped once by an
       overrun, which the model does not follow. Each time the band status
       shows the restart or commit error with the channel still enabled,
       and the loop words read as the clear and the starting rates left
       them. The repeated commit loads, and three blocks after the release
       the loop words are still as written. Without the repeated commit
       the previous signal's updates reach them (seen failing).
   * - R10
     - The APB slave's copy of the staged enable bit also took staging
       writes that the band refused while a commit was pending, so a
       later commit that loaded ``enable`` did not clear the channel's
       loop state.
     - minor
     - The band answers each write of staging word 0 with its
       acceptance, and the copy takes only accepted writes (RTL change
       after the freeze).
     - ``test=commit``: a refused staging write followed by a commit of
       another channel; it failed on the RTL before the change.
   * - R4
     - Section 5.3 claimed that the engine keeps up with every channel
       dumping in every block (64 updates of 25 cycles take 1,600 of a
       1,471-cycle block), gave read latencies below the documented path
       of at least 10 cycles, and counted the deadline from one block
       late.
     - moderate
     - Section 5.3 derives 21.5 cycles an update with no contention and
       69 at worst from the control-port stages and the sums port of
       Band Engine Section 4.2, bounds the all-dumping case by overrun
       merging, and counts the deadline from the dump's own drain
       (4,276 cycles paced, 3,538 back to back).
     - A scratch run of ``test=workload`` with every channel at the
       highest code rate and 130-chip integrations: 29.8 cycles an
       update on average, reads 10 to 50 cycles. No committed run.
   * - R5
     - With the hold released at round *b* + 1, the reassignment margin
       against the old signal's held dump was negative (1,258 cycles
       back to back against 1,358 at the uncontended pace), so the old
       dump could write the new loop state.
     - moderate
     - The engine keeps each channel's start block from the accepted
       commit and abandons an update of an earlier dump block (RTL change
       after the freeze), so the margin no longer decides correctness.
       Step 4 of Section 5.5 still waits for round *b* + 2, which leaves
       334 cycles back to back and 1,072 one block apart against a
       measured handling of 2,149 cycles.
     - ``test=reassign``: a hold released right after the new rates are
       written keeps the written loop state until the new signal's first
       dump (it failed before the change), and each release is checked
       against the 2,149-cycle bound (seen failing with the bound raised
       to 6,000).
   * - R9
     - Section 7's bound for an APB loop access, 11 cycles plus 4 a
       pending clear, fails with two or more clears pending.
     - minor
     - The bound is restated as 11 + 4n cycles for at most one pending
       clear and 21 + 4n for more, with the reason that a loop access
       finds at most one clear.
     - ``test=lock``: channels in slots 8 and 9 of every band dump four
       at a time, and each of 16 commits that clear slot 12 of a band is
       followed at once by a loop read and then by 12 more, with the
       APB clock at the core clock's period so that each read's wait is
       exact. After a clear the longest wait was 6 cycles against 15, and
       elsewhere 11 against 11 (seen failing with 10). Two clears pending,
       for which 21 + 4n stands, cannot be brought about from the ports.
   * - R6
     - The 1.45 ns branch rested on a band clock pin position written
       nowhere. With the pin at mid-edge the north branch is 2.62 mm and
       seven stages, 1.65 ns, and the top's latency would pass 3.2 ns.
     - minor
     - Section 6.4 places both band clock pins (762.7 and 784.1 um from
       the band's south edge at R0), and Section 8 derives the branch
       from them (seven stages of 0.17 ns and 0.25 ns for port and
       root) as the top's 1.45 ns limit.
     - The clock report on the top's tree (band pins 1.34 to 1.43 ns at
       slow in run R24's tree trial). The floorplan check does not yet
       hold the pin position.
   * - R7
     - Section 8 took 0.32 ns of derate from the period that Section 5
       never deducted, and left the band's port delays without figures.
     - minor
     - Section 8 takes the derate and the 0.1 ns balance from the
       band-to-top route budget of Section 5.3 (6.69 ns left for the
       route), and states that the band's port delays count from the mean
       arrival at each level's registers, not from the insertion figure.
     - Flat timing against both levels' own runs on band port paths.
   * - R8
     - At the advance window's lower end (0.45 ns at slow, 0.234 ns at
       fast) a DIN pin with no wire misses hold at fast by 0.006 ns,
       against the claim that every input has positive slack.
     - minor
     - Section 5.2 keeps the claim for the planned 0.5 ns and states that
       at 0.45 ns the DIN wire covers the 0.006 ns, which sign-off's hold
       check at fast confirms.
     - Sign-off hold at fast on the SRAM DIN pins.

The change to the composite discriminator (shaped windows after each
transition of the prompt replica, the shaped difference projected on the
delay taps, and the subcarrier's half-cycle check against the code) was
reviewed from the requirements and the specification alone. The reviewer
worked the cases with a correlator model written from the Engine Datapath
Specification, Sections 1.5 and 1.6, and the integer pipeline of the
Tracking Engine Specification, Sections 2.1 to 2.5, without noise except
where stated. The table below gives each finding with its outcome. Lags are
in units of 2\ :sup:`-12` chip.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With ``DOUBLE`` set the code loop followed the fine error and kept
       any code-to-subcarrier offset inside the AMBIGUITY threshold. The
       subcarrier taps then locked a third of that offset off (0.0344 chip
       for 0.1 chip), and a pull-in from 0.3 chip stopped 4.6 m off at
       AMBIGUITY 13.
     - high
     - The code loop takes the code taps' error in every mode, and the
       subcarrier loop the fine error (Tracking Engine Specification,
       Section 2.4). The code NCO then holds the unambiguous delay, and
       the half-cycle check resolves the subcarrier against it.
     - ``test=lock``: a subcarrier staged half a cycle off, and code and
       subcarrier staged half a chip behind, end on the signal.
   * - D2
     - A BOC channel with ``SHAPE`` set and ``DOUBLE`` clear corrects its
       code taps, which have no echo term of their own in BOC, and
       overshoots (-113.6 units against +65.4 uncorrected for *b* = 0.5,
       *τ* = 200).
     - high
     - A BOC channel in a band with ``DOUBLE`` clear is not corrected,
       and the code error takes the correction only for a BPSK channel
       (Tracking Engine Specification, Section 2.4). Section 2.4 states
       that a band carrying a BOC channel sets ``DOUBLE``.
     - No run with a BOC channel and ``DOUBLE`` clear.
   * - D3
     - A shaped window wider than 4/3 of the tap offset gives a stable
       false lock ahead of the signal (-548 units for ``code_spacing`` 102
       and *w*\ :sub:`s` 410).
     - high
     - Removed: the shaped windows lie at the segment's end and reach
       1/64 past it, so ahead of the signal *D_shape* is a fixed pull back
       (Tracking Engine Specification, Section 2.4, finding F2 for its
       limit).
     - ``test=lock``: the antiphase echo cases.
   * - D4
     - An echo in antiphase is not corrected. For a replica ahead of the
       signal the signal's own transition falls inside SA, and beyond the
       tap offset the lock moves further ahead with ``SHAPE`` (-470 units
       against -200 for *b* = -0.5, *τ* = 200).
     - high
     - Fixed. The windows correlate with the next segment's value and SA
       reaches 1/64 past the segment's end, and the shaped sum starts
       from -(W_P >> 6). *D_shape* then has its zero on the signal's
       transition and a slope on both sides of it, and an echo in
       antiphase moves that zero only through the prompt (Tracking Engine
       Specification, Section 2.4). Strong echoes keep more (finding F2).
     - ``test=lock``: BOC *b* = -0.5 at 0.3 and -0.44 at 0.077, BPSK
       *b* = -0.5 at 0.6 and 0.211, each below 0.6 of the bias without.
   * - D5
     - Whether a half-cycle lock was resolved depended on AMBIGUITY and on
       where the prompt power fell between two powers of two.
     - medium
     - Removed with D1: AMBIGUITY now only sets the loop state's
       ambiguity flag.
     - As D1.
   * - D6
     - A half-cycle step in the middle of an integration cancelled part of
       its sums and drove e_code to the clamp in 5 of 6 trials, and with
       ``PILOT`` set it flipped the carrier discriminator, so the loop
       would slip half a carrier cycle.
     - medium
     - In a pass with a step the carrier NCO starts half a cycle on
       (Engine Datapath Specification, Sections 1.3 and 1.5), so the
       wiped samples and the replicas change sign together.
     - ``test=lock``: four held channels staged at the quarter-cycle
       limits, whose epoch words in the pass with the step are checked
       against the rules of Sections 1.3 and 1.5, and a pilot channel
       stepped inside an integration, whose prompt keeps its sign in all
       31 dumps (negative from the third dump after the step with the
       carrier's step removed).
   * - D7
     - The side-peak bump reaches only the subcarrier loop, and with the
       code loop following the fine error one trigger left a lasting
       9.4 m error.
     - medium
     - Removed with D1 for the lasting error: the code loop no longer
       follows the subcarrier, so the side peak cannot hold the code, and
       the half-cycle check holds the subcarrier within a quarter cycle of
       it. A bump is then a transient that the subcarrier loop removes.
       The bump itself is left as it is.
     - ``test=lock``: the half-chip case runs with SIDE_COUNT 2 and
       BUMP 12.
   * - D8
     - A shaped window beyond its segment (BOC *w*\ :sub:`s` 1536, BPSK
       3000) locks off or has no lock point.
     - medium
     - The range table of Section 2.4 (finding E2).
     - As E2.
   * - D9
     - ``DOUBLE`` chose the projection when the products were formed but
       was sampled for the errors when the filter started.
     - low
     - Removed: the shaped difference is projected on the prompt, and
       ``DOUBLE`` is sampled once, when the filter starts.
     - No run.
   * - D10
     - A disabled record must return unchanged, but the check wrote back
       a stepped subcarrier phase.
     - low
     - The check is made in enabled passes only (Engine Datapath
       Specification, Section 1.5).
     - ``test=lock`` and every run with a disabled channel, against the
       reference model.

The shaped windows were then moved before a transition that follows a
segment without one, the shaped difference projected on the prompt and
added to a quarter of the delay discriminator, and BPSK channels found by
their subcarrier taps. This change was reviewed in the same way, from the
requirements and the Engine Datapath Specification, Section 1.6, and the
Tracking Engine Specification, Sections 1.3 and 2, with a noise-free
correlator model over random codes of 255 to 1,023 chips, and with noise
for finding E4. Delays are in chips (BPSK) or subcarrier cycles (BOC), and
figures are locks without and with ``SHAPE``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - BPSK: the echo of the transition two chips before a qualifying
       transition falls in the windows for delays within 2\ *w*\ :sub:`s`
       below two chips, where the code taps no longer see it (-0.0005 to
       -0.188 for *b* = -0.5 at 1.6 with *w*\ :sub:`s` 1024).
     - high
     - Fixed. No segment is qualified any more: the windows correlate
       with the next segment's value, which no earlier transition
       carries, so the echo of every earlier transition adds no mean at
       any delay.
     - ``test=lock``: BPSK *b* = -0.5 at 1.6 chip and *b* = -0.37 at
       1.664 chip, within 0.01 chip of the bias without.
   * - E2
     - BOC: the mid-chip transition before a qualifying half cycle is
       always present, and its echo falls in the windows for delays
       within 2\ *w*\ :sub:`s` below one cycle (+0.016 to -0.114 for
       *b* = -0.5 at 0.8 with *w*\ :sub:`s` 1024).
     - high
     - Fixed, as E1.
     - ``test=lock``: BOC *b* = -0.42 at 0.878 cycle, within 0.01 of the
       bias without (0.0088 above it in the run of 5b2d034).
   * - E3
     - BOC: SA and SB take the prompt chip at the code's position, so a
       code phase behind the subcarrier puts the previous chip in the
       start of SB (-0.005 to +0.027 for *b* = -0.5 at 0.45 with
       *w*\ :sub:`s` 1024 and the code 0.10 behind).
     - medium
     - Removed. The windows take the chip that opens the next segment
       from the code fraction by the quarter-chip rule of Section 1.6.
       The noise term still depends on the code's offset (finding F5).
     - No run.
   * - E4
     - The slope is 1.25 of that without ``SHAPE`` behind the signal and
       0.25 ahead of it, so loop jitter moves the mean lock ahead (BPSK
       without an echo, noise of 16 a sample: -0.0002 to -0.0172, jitter
       0.0119 to 0.0286).
     - medium
     - Superseded by finding F6: the slope now spans from 1/64 ahead, and
       only jitter beyond that moves the mean lock.
     - As F6.
   * - E5
     - A BOC channel with ``DOUBLE`` clear took the shaped term on its
       code error (+0.062 to -0.078 for *b* = 0.5 at 0.2).
     - medium
     - The code error takes the correction only for a BPSK channel.
     - No run.
   * - E6
     - Section 2.4 gave 1.05 and 0.24 for BOC, where the model reads the
       slope ratio 1.22 to 1.24 and the bias fraction 0.21.
     - low
     - Superseded: Section 2.4 now gives the slopes of *D_code*, *D_sub*
       and *D_shape* and the share of *D_d*/8.
     - The review model.
   * - E7
     - The bias fraction behind the signal is not one figure (0.27 to
       0.29 up to 0.3 chip, 0.21 at 0.5 to 0.7, 0.16 at 0.9 to 1.1).
     - low
     - Superseded: Section 2.4 now gives the echo's shift of the zero of
       *D_shape* and the share of *D_d*/8.
     - ``test=lock``: BOC *b* = 0.5 at 0.1 (at most half the bias
       without) and BPSK *b* = 0.5 at 0.153 with ``DOUBLE`` set (below 0.6
       of it).
   * - E8
     - The range table was empty for spacings above 1024, and its BPSK
       bound of 2048 opened E1 inside the code taps' reach.
     - low
     - The range is 1024 to 1536 (BPSK) and 512 to 682 (BOC).
     - No run.

The shaped windows were then moved to the end of every segment, to
correlate with the next segment's value, with SA reaching 1/64 past the
end, the shaped sum starting from -(W_P >> 6) and an eighth of the delay
discriminator. This change was reviewed in the same way, from the
requirements, the plan and the Engine Datapath Specification, Sections
1.5 and 1.6, and the Tracking Engine Specification, Sections 2.1 to 2.4,
with a sampled correlator model of the exact integer pipeline, the
1,023-chip code of the ``lock`` run, 0.2037 chip a sample and a
first-order loop. Figures are locks without and with ``SHAPE``. The review
found that the three claims of the change hold with sharp transitions:
antiphase echoes up to *b* = -0.6 keep at most 0.45 of their bias, no
echo of any delay was found biased more by more than 0.0056, and echoes
in phase keep 0.04 to 0.44 of their bias between 0.1 and 1.0 chip. The
table below gives the findings. F9 comes from the change's own correlator
model.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A front end with a finite rise time moves the lock ahead. BPSK
       without an echo locks at -0.0001 and -0.0076 for a rise over 0.1
       chip, and +0.0002 and -0.0309 over 0.2 chip. BOC *b* = -0.44 at
       0.077 with a 0.2-cycle rise locks at -0.0352 and -0.0516.
     - high
     - Not fixed. The reach and the prompt term are derived for a sharp
       transition, and no front end is specified. Section 2.4 states the
       limit.
     - No run.
   * - F2
     - An echo in antiphase of *b* below about -0.65 (BOC) can hold the
       lock more than 1/64 ahead, where *D_d*/8 outweighs the fixed pull:
       BOC *w*\ :sub:`s` 682, *b* = -0.8 at 0.20, -0.0973 and -0.0934.
     - high
     - Not fixed. A reach of 128 units cured this case but doubled the
       bias of echoes in phase, and a sixteenth of *D_d* lost the pull-in
       from 0.8 chip ahead. Section 2.4 states the limit.
     - No run.
   * - F3
     - BPSK pulls in from at most 0.98 chip behind with ``SHAPE``,
       against 1.2 without. Beyond a chip SA sees the next transition
       while the prompt holds only the code's sidelobe.
     - medium
     - Not fixed. Section 2.4 states the limit.
     - No run.
   * - F4
     - A width of 64 or less, zero included, leaves the prompt term alone
       and locks at +0.177 chip (BPSK) or +0.073 cycle (BOC).
     - medium
     - Section 2.4 requires every channel of a band with ``SHAPE`` set to
       have a width inside its range.
     - No run.
   * - F5
     - For BOC with the code ahead of the subcarrier the prompt's noise
       no longer balances the prompt term: at 0.1 cycle ahead and about
       34 dB-Hz the lock moves from -0.0067 to +0.0230.
     - medium
     - Not fixed, because the prompt takes its chip from the code. Section
       2.4 states the limit.
     - No run.
   * - F6
     - Loop jitter beyond 1/64 ahead moves the mean lock ahead: at equal
       jitter (0.033) -0.0010 and -0.0080, and at equal gains ``SHAPE``
       about doubles the jitter.
     - medium
     - Section 2.4 states it and asks for gains that keep the jitter
       well below 1/64.
     - No run.
   * - F7
     - At 20 samples a chip exactly the lock with ``SHAPE`` depends on
       the sampling phase (-0.0126 to +0.0312 over eight phases, 0.0000
       without).
     - medium
     - Not fixed. Section 2.4 states that the samples past the segment
       end must spread over an integration.
     - No run.
   * - F8
     - Section 2.4 gave SB - SA as *A* (*ε* + 1/64) instead of 2 *A*
       (*ε* + 1/64), claimed *ρ* within 1/1023 of 1/2 (the code has
       0.481), and bounded the echo's shift by \|*b*\|/64 beyond the
       linear part.
     - low
     - Corrected.
     - No run.
   * - F9
     - BPSK with *w*\ :sub:`s` 1536 started 0.7 chip or more ahead stops
       near 0.68 chip ahead, for a sixteenth and an eighth of *D_d*
       alike; it pulls in from 0.5 chip ahead.
     - medium
     - Not fixed. Section 2.4 states the limit.
     - No run.
