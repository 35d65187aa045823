=====================================
Malinau-CHM Band Engine Specification
=====================================

1 Band engine
=============

A band receives one stream of 3-bit I/Q samples on ``smp_clk`` and tracks
16 channels on one engine in ``core_clk``. The samples are packed four to a
word into the sample ring. Once a 256-sample block is complete in the ring,
the engine runs a round over it: 16 passes, one per channel slot, each of
which streams the 64 words of the block through the carrier, replica and
correlator units with four lanes. The sequencer loads each channel's state
from the state SRAM before its pass, writes it back after, and moves the
pass sums into the sums SRAM by read-modify-write.

The band's sizes follow from the block period and the pass length. A block
lasts 256 samples at 20.46 Msps, which is 12.512 us or 1,471.4 core cycles
at 117.6 MHz. A pass takes 64 streaming cycles and 4 cycles of overhead,
and a round takes 18 windows of 68 cycles (Section 3), so the engine is
busy for 1,224 of the 1,471.4 cycles and the 16 passes themselves for
1,088 (74%).

Only four lanes meet both the pass length and the fixed memories, so
``LANES`` in the package is elaborated with an assertion that it equals 4.
The table below gives the alternatives.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Channels
     - Pass cycles
     - State words (16 a channel, of 256)
   * - 2
     - 8
     - 132
     - 128
   * - 3
     - 12
     - 90
     - 192
   * - 4
     - 16
     - 68
     - 256
   * - 5
     - 20
     - 56
     - 320 (over)

Block numbers are 16 bits wide and wrap modulo 2\ :sup:`16`. Every
comparison of two block numbers in this section is made on their
difference modulo 2\ :sup:`16`, read as a signed number, so "a is later
than b" means that ``(a - b) mod 2^16`` lies in 1 to 32,767.

2 Sample ring
=============

2.1 Writing
-----------

``smp_data`` and ``smp_valid`` are registered on ``smp_clk`` at the band's
pins. Every registered sample with ``smp_valid`` high is taken into the
packer, so gaps in ``smp_valid`` delay the stream but never insert samples.
The fourth sample of a group completes a word, which is written in the
next cycle to the ring at the write pointer, and the write pointer then
advances by one modulo 256. Ring word *w* (the *w*-th word written since
the sample side left reset) holds samples 4w to 4w+3 and lies at address
``w mod 256``.

The table below gives the ring word layout. Sample 4w+j sits in byte *j*,
with its in-phase part above its quadrature part as on ``smp_data``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - [8j+5:8j+3]
     - in-phase sample of lane *j* (*j* = 0 to 3), 3-bit code as on ``smp_data`` (sign-magnitude, Engine Datapath Specification, Section 1.3)
   * - [8j+2:8j]
     - quadrature sample of lane *j*, 3-bit code as on ``smp_data``
   * - [8j+7:8j+6]
     - zero

The ring holds four blocks. Block *k* occupies addresses 64(k mod 4) to
64(k mod 4)+63 and is complete once word 64k+63 is written.

2.2 Crossing into the core domain
---------------------------------

The sample side keeps a count of words written (modulo 256) and, one
``smp_clk`` cycle after each write, presents it as a Gray-coded register.
Each of its eight bits crosses through its own two-stage synchronizer, and
the core side converts the result back to binary. Because a word takes at
least four ``smp_clk`` cycles, the pointer seen in the core domain changes
by at most one between two core cycles, and a word is at least one
``smp_clk`` cycle old when the core domain first sees it.

The core side extends the pointer into a 22-bit word count, which
increments its upper 14 bits whenever the low eight bits wrap. The count's
low 16 bits leave the band, registered, as ``epoch_word``. Its bits [21:6]
are the number of complete blocks, so block *k* is complete in the core
domain when ``count[21:6]`` is later than *k*. The word count takes a new
word at the fourth or fifth ``core_clk`` edge after the Gray register
changes, which is one ``smp_clk`` cycle after the write. The exact cycle is
not predictable across the asynchronous clocks, and a testbench must allow
one core cycle of jitter on every event that follows from the ring.

The sequencer sits across the band from the ring, so it registers the
count of complete blocks, the count's valid flag and the restart flag
(Section 2.5) once more at its input. Its copy of the count therefore
changes in the same cycle as ``epoch_word``, and every round decision
follows the word count by one cycle.

The sample side's reset reaches the core domain as its own flag, the
sample-live flag, a ``chm_live_sync`` of three stages on ``core_clk``. The
first stage is set every cycle and cleared by ``smp_rst_n``, so it catches
a reset of any length, and the other two stages are reset by
``core_rst_n`` alone. The flag therefore falls and rises on ``core_clk``. It
falls at the second or third edge after ``smp_rst_n`` is asserted and rises
at the third or fourth after its release. The core reset clears it
as well, and it then rises at the second edge after the release. A sample
reset asserted before the first edge after that release keeps the flag
low, so the band sees no restart (Section 2.5).

The Gray pointer falls to zero when ``smp_rst_n`` is asserted, which may
corrupt the synchronized pointer for one cycle. The cleared or corrupt
pointer reaches the pointer register in front of the word count at the
third ``core_clk`` edge after the assertion at the earliest, when the flag
is low at the latest. The word count ignores the pointer while the flag is
low, so it never takes that value. This needs the band's ``smp_rst_n`` net
to reach the flag's first stage and the Gray register within one core
cycle of each other, which holds by far inside a band. ``smp_rst_n`` is
held for at least one ``smp_clk`` cycle by the reset synchronizer of the
top, which is longer than the three core cycles that the pointer needs to
settle at zero.

2.3 Reading
-----------

A pass over block *k* reads the 64 words of the block in order, one a
cycle, word *i* from address ``64(k mod 4) + i`` (Section 3.2). The read
data is registered beside the macro. A round over block *k* starts only
after block *k* is complete in the core domain, and the writer does not
reach the same addresses again until word 64(k+4) is written, about 4,400
core cycles later. Reading and writing one address in the same cycle is
therefore possible only in an overrun (Section 2.4), and the word then
read is undefined because the macro has no collision handling.

2.4 Block selection and overrun
-------------------------------

The engine is idle between rounds. When it is idle and the block after the
last one it processed is complete, it starts a round over that block. If
that block has already been reached by the writer again (the count of
complete blocks is later than the block by 4 or more), the engine starts
instead at the most recently completed block, ``count[21:6] - 1``, and
sets the overrun flag. A round that is still running when the word count
reaches 64(k+4), for a round over block *k*, also sets the overrun flag
and runs to its end with the samples that it reads. The overrun flag is
a bit of the band status word and raises an error event (Section 10). In
operation at the nominal clocks an overrun never happens, because a round
lasts 1,224 core cycles and a block 1,471.4.

2.5 Restart after ``smp_rst_n``
-------------------------------

``smp_rst_n`` alone restarts the ring as below.

1. The sample side is cleared at once. The packer drops any partial word,
   the write pointer and the Gray pointer go to zero, and no write reaches
   the macro while ``smp_rst_n`` is low. Samples presented during reset are
   dropped.
2. The sample-live flag falls at the second or third ``core_clk`` edge.
   The word count goes to zero at the next edge and ``epoch_word`` one edge
   later, and both stay there while the flag is low. The restart flag is
   registered at the same edge as the zero count.
3. A pass in flight runs to its end and is written back normally, with the
   samples that it reads. Its block was complete before the reset, and the
   restarted writer cannot reach its words before the pass ends. The rest
   of the round is cancelled. The drain window of Section 3 writes back
   the pass in flight and its sums, the state prefetched for the next slot
   is discarded, and the state of the remaining slots is not touched for
   that block.
4. A pending commit, every armed rate update, the rate holding register,
   every start flag (Section 7.3) and a pending epoch are cleared, because
   they name blocks of the old count. The restart flag of the status word
   is set and an error event is raised.
5. The flag rises at the third or fourth ``core_clk`` edge after
   ``smp_rst_n`` is released, and the writer fills block 0 of the new count
   at ring address 0. The core side loads its count at the fourth edge
   after the flag rises and aligns it with band 0's at the eleventh edge,
   as in Section 2.6. Every ring restarts at word 0, so the step changes
   nothing in operation, and every band numbers the new blocks as band 0
   does. The first round after the restart is over block 0.

The time base of the top sees ``epoch_word`` return to zero and marks the
gap. Channel state, integrations in progress and the sums SRAM are kept,
so a channel resumes with the phases that it had, and software decides
whether to commit it again.

2.6 Restart after ``core_rst_n``
--------------------------------

``core_rst_n`` alone leaves the sample side running, and the core side
starts from the pointer that it first reads. The reset clears the
sample-live flag, which rises at the second ``core_clk`` edge after the
release. At the fourth edge after that, the sixth after the release, the
word count is loaded with the synchronized pointer *p* (0 to 255), with its
upper bits zero, and from then on it follows the ring as in Section 2.2. The
count is not yet valid, because the pointers of two bands can differ by one
word when they are loaded. Across the wrap from 255 to 0 one band would load
255 and another 0, and their block numbers would then differ by four from
then on. Each band therefore aligns its count with band 0's before it marks
the count valid.

Band 0's count reaches every band on ``epoch_sample``. In every cycle in
which the time base sends no epoch, ``epoch_sample`` carries four times
band 0's ``epoch_word`` (Top Services Specification, Section 2). The band
registers ``epoch_valid`` and ``epoch_sample`` at its pins and once more
beside the ring, so the relayed count *R* (``epoch_sample[17:2]``, 16
bits) that the ring holds in a cycle is band 0's word count of six cycles
earlier. At the seventh edge after the load, the thirteenth after the
release, the band loads its count with *R* + *e*, where *e* is (*q* - *R*)
modulo 256 read as a signed number from -128 to 127 and *q* is its
registered synchronized pointer. This is the value congruent to *q* modulo
256 that is nearest to *R*, with the bits [21:16] of *R* taken as zero. The
count is valid from that edge on. If the ring holds an epoch instead of a
count at that edge, the step is made at the first later edge at which it
holds a count, which is the next edge unless software changes
``EPOCH_SOURCE`` in that cycle.

The pointers of two bands differ by at most one word, and band 0's count
moves by at most one more word in the six cycles of the relay, so the
nearest value is exactly band 0's numbering, and in band 0 the step leaves
the count as it is. A count one word behind band 0's can lie below zero
(0x3FFFFF after band 0 loads 0 and the band 255).

The sequencer sees the valid count at the fourteenth edge, and the engine's
first round starts in the cycle after the fifteenth edge (one cycle later if
the step waited for an epoch). It is over the most recently completed block
of the aligned count, ``count[21:6] - 1`` modulo 2\ :sup:`16`, and the
engine then continues block by block. With a count from 0 to 63 that block
is number 65,535 (ring block 3), and with a count below zero it is 65,534.

Because one band can see a word one cycle later than another, the first
rounds of two bands can be one block apart when the count stands within a
word of a block edge, which is always the case across the wrap. The band
that starts one block earlier runs its next rounds back to back, and
because a round is 247 cycles shorter than a block, its rounds over the
next five blocks start up to 1,225 cycles later than band 0's and every
later round is in step again. Every band numbers every block and every
epoch as band 0 does.

3 Pass schedule
===============

3.1 Rounds and windows
----------------------

The engine works in windows of 68 core cycles, numbered 0 to 67 within the
window. A round over block *k* is a fixed sequence of 18 windows, and slot
*s* (0 to 15) of every round belongs to channel *s*. Each window can hold
three jobs for three different slots. These are the pass of one slot, the
drain of the slot before it (write-back of its state and read-modify-write
of its sums), and the prefetch of the slot after it. The table below gives the
jobs of each window of a round.

.. list-table::
   :header-rows: 1

   * - Window
     - Pass
     - Drain
     - Prefetch
   * - 0
     - ..
     - ..
     - slot 0
   * - 1
     - slot 0
     - ..
     - slot 1
   * - *w* = 2 to 15
     - slot *w* - 1
     - slot *w* - 2
     - slot *w*
   * - 16
     - slot 15
     - slot 14
     - ..
   * - 17
     - ..
     - slot 15
     - ..

Every slot is prefetched, passed and drained in every round, whether its
channel is enabled or not, so a channel's passes are always 16 slots apart
and its prefetch never overtakes its own write-back. A pass of a disabled
channel streams the block but correlates nothing, returns its state
unchanged and is drained without a read-modify-write, an epoch write or an
event.

A round over block *k* starts in the cycle after an idle cycle in which
block *k* is complete in the sequencer's copy of the word count (Sections
2.2 and 2.4). Its window 0 begins in that cycle, called cycle *R* below.
Window *w* occupies cycles R + 68w to R + 68w + 67, and the round ends
with cycle R + 1,223, which leaves cycle R + 1,224 idle. Because that copy
and ``epoch_word`` change together, a round that waits for its block
starts one cycle after the first cycle in which ``epoch_word`` shows the
block complete. A round whose block is
already complete when the previous round ends starts in cycle R + 1,225 of
the previous round.

3.2 Pass timing
---------------

The pass of slot *s* starts (``pass_start``) in cycle 0 of window *s* + 1
and follows the datapath timing of the Engine Datapath Specification,
Section 1.1. The ring address of word *i* of the block is at the macro in
cycle *i* - 1 of the pass (cycle 67 of the prefetch window for *i* = 0),
so that the word is on ``stream_samples`` in cycle *i* + 1. The record is
complete in the shadow registers by cycle 51 of the prefetch window and
the memory-code words by cycle 61. The epoch inputs are registered at the
end of cycle 67 and are stable in cycle 0 of the pass. The returned code
state (with the new ``int_count`` and the boundary flag of Section 8.1),
carrier state, ``epoch_latched`` and the four epoch words change in cycle
67 of the pass (``done``) and are held in the datapath registers until the
next ``done``, so the sequencer reads them in the drain window without a
copy of its own. The sequencer registers the boundary flag at the end of
cycle 67, and the drain first uses it in cycle 3 of the drain window, to
claim the sums port for the dumped word of tap 0 in cycle 5. The holding
set of the correlator takes the pass sums in cycle 69 of the pass (cycle 1
of the drain window) and keeps them until cycle 69 of the next pass.

3.3 Cancelled rounds
--------------------

Whether the next window holds a pass is decided in cycle 65 of each
window, when the ring read for that pass begins. A restart of the ring
(Section 2.5) that reaches the sequencer in cycle 65 or earlier cancels
every pass from the next window on. One that reaches it in cycle 66 or 67
lets the next pass run and cancels from the window after. The window
after the last pass drains that pass and holds no other job, and the
round then ends. The slot that was prefetched is discarded without any
effect. A restart in window 0 ends the round after that window, and a
restart in window 17 changes nothing.

4 Memory port schedules
=======================

4.1 State memory
----------------

The state SRAM holds the 16-word record of channel *c* at addresses 16c to
16c + 15 (the layout of the Engine Datapath Specification, Section 1.2).
Its port is used only by the sequencer, in the window cycles below. A port
cycle is the cycle in which the address sits in the SRAM input registers,
and read data is in the read data register two cycles later.

.. list-table::
   :header-rows: 1

   * - Window cycles
     - Access
     - Job
   * - 1 to 7
     - write words 1, 5, 6, 7, 8, 9, 10
     - drain (write-back)
   * - 36 to 46
     - read words 0, 10, 1, 2, 3, 4, 5, 6, 7, 8, 9
     - prefetch, unless the slot loads a commit
   * - 47
     - read word 11 (start block)
     - prefetch of a slot with an armed update and no commit
   * - 55 to 63
     - write words 2, 3, 4, 11, 12, 13, 14, 15, 0
     - drain of a slot that loaded a commit

At most 28 of the 68 port cycles of a window are used.

4.2 Sums memory
---------------

The sums SRAM holds the words of the control space below 0x190 at the
same addresses (Band Control Space, Section 1) and the armed rate updates
at the addresses of Section 7.2. The sequencer's accesses take the window
cycles below, in which tap *u* runs from 0 to 8. Every other cycle, and
every cycle of an idle engine, is free for the control port.

.. list-table::
   :header-rows: 1

   * - Window cycles
     - Access
     - Job
   * - 3u + 1
     - read live word ``9s + u``
     - drain of an enabled slot *s*
   * - 3u + 5
     - write dumped word ``0x090 + 9s + u``
     - drain of an enabled slot with a boundary
   * - 3u + 6
     - write live word ``9s + u``
     - drain of an enabled slot
   * - 31 to 34
     - write epoch words ``0x120 + 4s`` to ``0x123 + 4s``
     - drain of a slot whose pass latched an epoch
   * - 36 to 46
     - read staging words 0, 10, 1 to 9
     - prefetch of a slot that loads a commit
   * - 47, 48
     - read the armed rate update, word 1 then word 0
     - prefetch of a slot with an armed update and no commit
   * - 52 to 60
     - read staging words 2, 3, 4, 11 to 15, 0
     - drain of a slot that loaded a commit

A drain without a boundary takes 18 port cycles (9 reads and 9 writes) and
one with a boundary 27. Only one commit is pending at a time, so a commit
load and a commit copy never share a window. A window therefore uses at
most 27 + 4 + 11 = 42 port cycles, and the control port keeps at least
26. Because a round lasts 1,224 of the
1,471.4 cycles of a block, at least 247 cycles a block are free of the
sequencer altogether.

5 Channel state
===============

5.1 Prefetch
------------

The prefetch of slot *s* in window *s* reads words 0 to 10 of channel
*s* into the shadow record, from the state SRAM or, when the slot loads a
commit (Section 6), from the staging record. Words 12 to 15 are spare and
are not read, and word 11 is read only to check an armed update (Section
7.3). The sequencer then sets the fields that it owns, as below.

.. list-table::
   :header-rows: 1

   * - Field
     - Normal load
     - Commit load
   * - ``enable``
     - the channel's enable register
     - staged ``enable``
   * - ``first``
     - 0
     - staged ``enable``
   * - ``int_length``, ``int_count``
     - as read
     - as staged
   * - ``carrier_rate``, ``code_rate``, ``sub_rate``
     - as read, or the armed rate update (Section 7)
     - as staged

The enable bits are 16 registers of the sequencer, cleared by
``core_rst_n``, so the state SRAM's own ``enable`` and ``first`` bits are
never used. A channel's enable register takes the staged ``enable`` in
cycle 0 of the pass that loads its commit.

5.2 Write-back
--------------

The drain of slot *s* writes back the words that a pass changes. The
write-back words are formed as below, with the returned fields taken from
the datapath's result registers.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents written
   * - 1
     - ``int_length``, ``code_spacing`` and ``very_spacing`` as loaded,
       returned ``int_count`` (Section 8.1)
   * - 5
     - returned ``lfsr_a`` and ``lfsr_b``
   * - 6
     - returned ``carrier_phase`` and ``carrier_cycles``
   * - 7
     - ``carrier_rate`` and ``code_rate`` as loaded, from the rate fields
       of the returned epoch words 1 and 3
   * - 8
     - returned ``code_frac``, ``code_chip`` and ``code_sec``
   * - 9
     - returned ``sub_phase``, ``sub_rate`` as loaded
   * - 10
     - returned ``gen_chip``, ``gen_sec`` and ``window``

Spare bits of these words are written as zero. Words 0, 2, 3, 4 and 11 to
15 are written only by a commit copy. For a disabled slot the datapath
returns its state unchanged and ``int_count`` does not advance, so the
write-back rewrites the words as they were loaded.

6 Staging and commit
====================

Software writes a channel's new record into the staging record (control
words 0x180 to 0x18F, one word per record word) and then writes the
commit word with the channel *c* and a start block *b*. The commit is
taken when the control port executes it (Section 11) and is checked
against the engine's next block *n*, the block of the next round to start.
The status word shows *n* - 1, and *n* takes its new value in cycle *R* of
each round.

- If a commit is already pending, the new commit is refused.
- If *b* - *n* modulo 2\ :sup:`16` lies outside 1 to 32,767, that is, if
  *b* is not at least two blocks ahead of the most recently started round,
  the commit is refused.
- Otherwise the commit becomes pending.

A refused commit changes nothing, neither in the band nor in the loop state
that the top keeps for the named channel, and sets the commit error flag. A
pending commit is loaded by the prefetch of slot *c* in the round over block
*b*.
That prefetch reads words 0 to 10 from the staging record instead of the
state SRAM. In its cycle 36 it clears all four armed bits of channel *c*,
so every update of the channel that is still armed and whose second word
executed in cycle 36 or earlier is discarded, without an error and without
being counted. The pass of slot *c* over block *b* runs with the staged
record, with ``first`` set if the staged ``enable`` is set, whether the
channel was enabled before or not. The drain of that pass writes back
words 1 and 5 to 10 as usual and copies staging words 2, 3, 4, 11 to 15
and 0 into the state SRAM in cycles 55 to 63, except that bits [15:0] of
word 11 receive *b*, the channel's start block (Section 7.3). The commit is
then complete, so the pending flag clears and the commit-done flag is set.

While a commit is pending, writes to the staging record are refused and
set the staging error flag, so the record that is loaded is the one that
was committed. A pending commit whose start block is passed without its
load, because an overrun skipped the round (Section 2.4), is dropped at the
start of the next round and sets the commit error flag. A restart of the
ring clears a pending commit without an error.

A write to staging word 1 whose ``int_length`` (bits [19:0]) is below 130
is refused and sets the staging error flag. A pass moves at most 129 chips
(Engine Datapath Specification, Section 1.4), so a committed integration
meets at most one boundary in a pass. Every other staging write is taken as
written.

7 Rate updates
==============

7.1 Arming
----------

The tracking engine returns new rates from the dump of block *k* of
channel *c* in two control writes, word 0x210 + 2c (carrier rate in bits
[31:0], code rate in bits [63:32]) and then word 0x211 + 2c (subcarrier
rate in bits [31:0], *k* in bits [47:32]). The first word is held in a
single 64-bit holding register with its channel. The second word completes
the update only if the holding register holds a first word of the same
channel. The target block is T = k + 3 (``UPDATE_DELAY``) modulo
2\ :sup:`16`.

The sequencer keeps a load pointer, made of the block *L* of the most
recently started round and the number *P* of its slots whose prefetch has
started.
*P* is 0 at the start of a round and counts up in cycle 36 of each prefetch
window. An update is late if T is earlier than *L*, or equal to *L* with
*c* below *P*, and early if T is later than L + 3. A late or early update,
and a second word without a matching first word, is dropped. It sets the
rate error flag and adds one to the dropped-update count. Otherwise the
two words are written to the update's entry in the sums SRAM, in two free
port cycles, and the update is armed for slot *c* and entry T mod 4 in the
second of them. The check is made at each of the two writes, and the
second write is the cycle in which the update executes. The holding
register is emptied by every second word.

7.2 Entries
-----------

Each channel has four entries of two words, one for each value of T mod 4,
so updates for the four blocks L to L + 3 can be armed at once. The table
below gives their addresses in the sums SRAM.

.. list-table::
   :header-rows: 1

   * - T mod 4
     - Word 0 (carrier and code rate)
     - Word 1 (subcarrier rate)
   * - 0
     - 0x160 + 2c
     - 0x161 + 2c
   * - 1
     - 0x1A0 + 2c
     - 0x1A1 + 2c
   * - 2
     - 0x1C0 + 2c
     - 0x1C1 + 2c
   * - 3
     - 0x1E0 + 2c
     - 0x1E1 + 2c

7.3 Application
---------------

A rate update applies to a channel only if its dump block *k* is not
earlier than the channel's start block, the block *b* of the channel's
most recent commit load (Section 6). The start block is kept in bits
[15:0] of word 11 of the channel's state record, and a start flag for each
channel tells whether the check is still due. While the flag is clear, the
start block is not checked. The flag is set in the pass-start cycle of a
pass that loads a commit, unless a restart of the ring reached the
sequencer in cycle 66 or 67 of the window before. It is cleared in the
cycle in which an update of the channel applies, because the channel's
later dumps are never earlier than its start block, and a channel that
tracks for 2\ :sup:`15` blocks or more would otherwise read its own dumps
as earlier and lose every update for the next 2\ :sup:`15` blocks. A slot
that loads a commit fetches no update, so the two never meet. Every flag
is cleared by ``core_rst_n`` and in the cycle in which a restart of the
ring reaches the sequencer, which takes precedence.

In cycle 36 of the prefetch window of slot *c* in the round over block T,
the armed bit of entry T mod 4 of channel *c* is taken and cleared. If it
was set and the slot does not load a commit, word 1 of the entry and word
11 of the state record are read in cycle 47 and word 0 of the entry in
cycle 48. In cycle 49 the update is checked. If the channel's start flag
is set and *k* (entry word 1, bits [47:32]) is earlier than the start
block, the update is discarded, without an error and without being
counted anywhere. Otherwise the flag is cleared, and the update replaces
``sub_rate`` in cycle 49 and ``carrier_rate`` and ``code_rate`` in cycle
50 in the shadow record, so the pass over block T runs with the new rates,
and they are written back with the record.

An update of the previous signal of a reassigned channel (*k* below *b*)
therefore never reaches the new record. If it was armed before the load,
the load discards it (Section 6), and if it arrives later, it is armed as
usual and discarded here. Only the checks of Section 7.1 see it when it
arrives, so such an update that is also late or early is dropped and
counted as any other. The engine reads the sums of an update before the
next drain of the channel rewrites them, which leaves at least 2,344
cycles for the update to be sent (Tracking Engine Specification, Section
5.3), so in operation such an update is never late.

The check of Section 7.1 and the taking of the armed bit are made in a
fixed order. An update whose second word is executed in cycle 35 of that
window or earlier is taken for the pass, and one executed in cycle 36 or
later is late. An overrun that skips rounds and a restart of the ring
clear every armed bit without setting the rate error flag, and the
restart also empties the holding register. After a restart of the ring the start flags
are clear, so an update of a channel is checked only as in Section 7.1
until the channel's next commit load.

8 Integration and sums
======================

8.1 Boundaries
--------------

Integrations are counted in prompt code chips, so a boundary keeps its
place in the code period and the data symbols at any code Doppler.
``int_length`` (*N*) is the length of an integration, and ``int_count``
(*C*) is the number of chips that the prompt has entered since the
integration began, up to sample 0 of the block. Both fields are 20 bits
wide, which holds 102.5 ms of a 10.23 Mchip/s code, and the limits of *N*
are given in the Engine Datapath Specification, Section 1.2. The replica
finds the boundary as its code NCO moves (Engine Datapath Specification,
Section 1.5), with the lane chip offsets *c*\ :sub:`i,k` and word advances
*c*\ :sub:`i` of the pass.

With D = N - C as a signed number, the chips still to go at lane 0 of word
*i* are

   D\ :sub:`i` = D - (*c*\ :sub:`0` + ... + *c*\ :sub:`i-1`)

so D\ :sub:`0` = D. Lane *k* of word *i* (sample 4i + k) belongs to the new
integration (set B) when D\ :sub:`i` ≤ *c*\ :sub:`i,k`, and to the old one
(set A) otherwise. The boundary is the first sample of set B, and a pass
with no sample in set B has no boundary. With *M* the chips that the pass
moves, the written-back ``int_count`` is

- *M* - max(D, 0) after a boundary, the chips entered since the boundary,
- C + *M* without a boundary.

Because *c*\ :sub:`i,0` = 0 and *c*\ :sub:`i,k` ≤ 2, lane 0 is in set B only
when D\ :sub:`i` ≤ 0, and no lane of a word with D\ :sub:`i` ≥ 3 is. The
prompt moves less than one chip per sample, so for D ≥ 1 the prompt of the
boundary sample has entered exactly D chips in the block and lies in chip
*N* of the integration. D ≤ 0 gives a boundary at sample 0. When the
prompt enters chip *N* of the integration between sample 255 and the next
block's sample 0, the pass has no boundary and writes back C + *M* = *N*,
and the next pass has D = 0 and its boundary at sample 0. A disabled pass
has no boundary and leaves ``int_count`` unchanged.

The example below uses R = 0x6000_0000 (0.375 chip per sample), F\ :sub:`0`
= 0xC000_0000, *N* = 1,000 and C = 969, so D = 31. The words alternate
between the two fractions in the table, so the pass moves *M* = 96 chips.

.. list-table::
   :header-rows: 1

   * - Word *i*
     - *F*\ :sub:`i`
     - *c*\ :sub:`i,0` to *c*\ :sub:`i,3`
     - *c*\ :sub:`i`
     - D\ :sub:`i`
     - Lanes in set B
   * - 0
     - 0xC000_0000
     - 0, 1, 1, 1
     - 2
     - 31
     - none
   * - 1
     - 0x4000_0000
     - 0, 0, 1, 1
     - 1
     - 29
     - none
   * - 19
     - 0x4000_0000
     - 0, 0, 1, 1
     - 1
     - 2
     - none
   * - 20
     - 0xC000_0000
     - 0, 1, 1, 1
     - 2
     - 1
     - 1 to 3
   * - 21
     - 0x4000_0000
     - 0, 0, 1, 1
     - 1
     - -1
     - 0 to 3

The boundary is at sample 81 (word 20, lane 1), and 96 - 31 = 65 is written
back. With C = 968 (D = 32) no lane of word 20 reaches D\ :sub:`20` = 2,
the boundary is at sample 84 (word 21, lane 0) and 64 is written back. With
C = 1,005 the boundary is at sample 0 and 96 is written back.

Software aligns an integration to the code period by writing ``int_length``
with the period and ``int_count`` with the chips of the period that the
prompt has entered by sample 0 of the start block, which is the staged
``code_chip``.

8.2 Read-modify-write
---------------------

The drain of an enabled slot *s* updates the live word and, at a boundary,
the dumped word of each tap *u*, in the cycles of Section 4.2. Sums are
24-bit two's complement values, I in bits [23:0] and Q in bits [47:24],
and wrap modulo 2\ :sup:`24`. With *L* the live sums read, *A* and *B* the
pass sums of the two sets sign-extended to 24 bits, and *L* taken as zero
in a first pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Dumped word
     - Live word
   * - no boundary
     - unchanged
     - L + A
   * - boundary
     - L + A, block number in bits [63:48]
     - B

Bits [63:48] of a live word are written as zero. The block number of a
dump is that of the pass that made it, which holds the boundary. A first
pass is the pass that loads a commit with ``enable`` set, also when the
channel was already enabled, so a channel that is started or reassigned
over a sums SRAM of any contents gets correct sums from its first pass
on. The read of the live word is made in a first pass too, and its
data is not used.

9 Epoch latches
===============

``epoch_valid`` and ``epoch_sample`` are registered at the pins. An epoch
at sample *S* lies in block ``S[17:8]`` (modulo 1,024) at offset
``S[7:0]``. Block numbers are compared modulo 1,024 as in Section 1. The
band keeps one pending epoch and one epoch for the round in progress, and
takes a new epoch as below.

- An epoch in the block of a round that starts in the same cycle, or of
  the round in progress while it is in window 0 and the epoch is at the
  pins in cycle 64 of that window or earlier, joins that round. It is
  refused if the round already has an epoch.
- Otherwise, if an epoch is already pending and does not move to a round
  that starts in the same cycle, the new one is refused.
- Otherwise, if its block is earlier than the next block *n*, it is
  refused.
- Otherwise it becomes pending.

The first rule exists because the sample that makes an epoch due can be
the one that completes its block, so the round over that block may start
a few cycles before the epoch arrives. A refused epoch sets the epoch error
flag. When the round over the pending epoch's block starts, the epoch moves
to that round and the pending register is free again. Every pass of the
round receives the epoch sample (``pass_epoch_valid`` and
``pass_epoch_sample``), and every enabled pass latches it. A pending epoch
whose block is passed without its round, because an overrun skipped it, is
dropped at the start of the next round with the epoch error flag. A
restart of the ring clears both epochs without an error. The drain of a
slot whose pass set ``epoch_latched`` writes the four epoch words in cycles
31 to 34.

10 Events
=========

The event port carries one event a cycle. A drain event is raised for
every drained slot whose pass was enabled and either had a boundary or
latched an epoch. ``evt_valid`` is then high in cycle 36 of the drain
window, with ``evt_channel`` set to the slot, ``evt_dump`` set for a boundary and
``evt_epoch`` for an epoch latch. Both flags can be set in one event. By
that cycle every word of the dump and the epoch is in the SRAM, so a
control read executed from then on returns it. Cycle 36 of the drain of
channel *c* is 1,224 or more cycles before the same cycle of that
channel's next drain, which starts to rewrite the words in cycle 5.

A control read that executes in cycle *n* reads the sums SRAM in port
cycle *n* + 1 of Section 4.2. A read that returns a word of the new dump
therefore executes in cycle 27 or later, and one that returns the new word
of tap 8 in cycle 30 or later. A read that returns a new epoch word
executes in cycle 34 or later.

An error event (``evt_error``, with ``evt_dump`` and ``evt_epoch`` low) is
raised after any of the conditions below. Each also sets its flag in the
status word. The event carries the channel of the request where there is
one, and 0 otherwise. Error events that arise while one is waiting are
merged into it, and an error event waits while a drain event takes the
port.

.. list-table::
   :header-rows: 1

   * - Condition
     - Status flag
     - Channel
   * - commit refused or dropped
     - commit error
     - the commit's channel
   * - staging write refused
     - staging error
     - 0
   * - rate update late, early or unmatched
     - rate error
     - the update's channel
   * - epoch refused or dropped
     - epoch error
     - 0
   * - overrun
     - overrun
     - 0
   * - restart of the ring
     - restart
     - 0

The error event leaves the band in the first cycle that no drain event
takes, three or more cycles after the cycle in which the request executes
or the condition arises. The status flag is set in the cycle after that
cycle, and a status read that executes in between already shows it.

The longest-pass field of the status word is kept by a 7-bit pass counter,
restarted in each pass-start cycle, and a 7-bit maximum, which takes the
counter in cycle 0 of the window after each pass, the cycle after its
``done``. Passes run in fixed windows of 68 cycles, so the field reads 68
from the end of the first round that ran a pass.

11 Control port
===============

Requests are registered at the pins and then queued in order in a
six-entry queue. ``ctl_req_ready`` is registered and is high in every
cycle in which the queue holds at most one request, so the queue always
has room for the three requests that may follow a fall of
``ctl_req_ready``. Requests are executed strictly in
order, one at most per cycle. A request that needs the sums SRAM waits at
the head of the queue for a port cycle that the sequencer leaves free, and
all others execute as soon as they reach the head. A request reaches the
head two cycles after it is at the pins at the earliest. Each read, each
commit and each write of staging word 0 gives exactly one response, in the
fourth cycle after the cycle in which it executes, from the response
register that drives ``ctl_rsp_valid`` and ``ctl_rsp_data``. A write's
response holds in bit 0 whether the write was accepted (a commit against
the checks of Section 6, a staging write against a pending commit), and
zero in its other bits. Other writes give no response. A read of the
status word returns the value that it holds in the cycle in which the read
executes. Two status reads execute at least three cycles apart, because
they share one holding register. Every request takes effect in request
order, so a read returns the word as written by every earlier request.

While ``core_rst_n`` is low, ``ctl_req_ready`` is low, the pin registers
are held cleared and a request presented is lost. ``ctl_req_ready`` rises
at the first ``core_clk`` edge after the release, and a request presented
from then on is accepted.

12 Memory-code fetch
====================

For a prefetched record with ``enable`` and ``memory_code`` set, the
sequencer fetches the four code words of the Engine Datapath
Specification, Section 1.4, through the code port. Their addresses are
formed in cycle 40 of the prefetch window, from words 0 and 10 of the
shadow record, which are loaded by then. From cycle 41 on, in every cycle
in which the registered ``code_phase`` equals the low two bits of a word
not yet requested, the lowest such word is loaded into the request
register, so ``code_req_valid`` is high in the next cycle, which is the
cycle in which the band owns that bank. The word is taken from the
``code_rsp_data`` input register three cycles after that cycle. Four words
in four different banks are requested within four cycles, and four words
in one bank within 13, so every word is in place by cycle 61, before the
pass starts. No request is made for another record, and the code words
of such a pass are not defined.

13 Resets
=========

The table below gives what each reset alone does to the band. Both resets
leave the SRAM contents as they are.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears the sequencer and the datapath. The round in progress stops
       at once, possibly leaving a write-back or a read-modify-write
       incomplete. Every channel is disabled, and the pending commit, armed
       updates, start flags, pending epoch, control queue, status flags and
       event port are cleared. The ring restarts on the core side as in
       Section 2.6, and the first round is over the most recently completed
       block of the count aligned with band 0's.
   * - ``smp_rst_n``
     - Restarts the ring as in Section 2.5. The core side finishes the
       pass in flight, cancels the rest of the round and clears the
       pending commit, armed updates, start flags and pending epoch.

Because every channel is disabled by ``core_rst_n``, the partial
write-back that it can leave is never used. Software must commit each
channel again, which rewrites its whole record and its start block.

Either reset clears the sample-live flag, so when both are applied the
core side counts the four edges to the load from the rise of the flag,
which comes at least two edges after the release of ``core_rst_n``, and
aligns the count seven edges after the load. Every band then numbers its
blocks as band 0 does, whichever reset ends last.
