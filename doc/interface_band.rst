==============================
Malinau-CHM Band Control Space
==============================

1 Band control space
====================

Each band takes 64-bit reads and writes on its control port in the word
address map below. Each read, each commit and each write of staging word 0
returns one response, and other writes return none. The port protocol is
that of the Malinau-CHM Interface Specification, Section 2.1, and the
timing of requests is given in the Band Engine Specification, Section 11. Words are stored in the band's sums
SRAM below 0x190 and in registers above it.

.. list-table::
   :header-rows: 1

   * - Word address
     - Access
     - Contents
   * - 0x000 to 0x08F
     - R
     - live sums, word ``9c + t`` for channel *c* and tap *t*
   * - 0x090 to 0x11F
     - R
     - dumped sums, word ``0x090 + 9c + t``
   * - 0x120 to 0x15F
     - R
     - epoch latches, word ``0x120 + 4c + k``
   * - 0x160 to 0x17F
     - ..
     - reserved (armed rate updates)
   * - 0x180 to 0x18F
     - R/W
     - staging record, word ``0x180 + k`` for record word *k*
   * - 0x200
     - W
     - commit
   * - 0x201
     - R/W1C
     - band status
   * - 0x210 to 0x22F
     - W
     - rate updates, ``0x210 + 2c`` and ``0x211 + 2c`` for channel *c*

A read of a word not listed as readable returns zero, and a write to a word
not listed as writable is ignored. Neither sets an error flag. The words
from 0x160 to 0x17F and from 0x190 to 0x1FF hold the armed rate updates and
are not reachable from the port.

1.1 Sums words
--------------

Live and dumped words hold one tap of one channel. Taps are numbered P, ES,
LS, EC, LC, SA, SB, VE, VL from 0 to 8. The layout is given below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Live word
     - Dumped word
   * - [23:0]
     - in-phase sum
     - in-phase sum
   * - [47:24]
     - quadrature sum
     - quadrature sum
   * - [63:48]
     - zero
     - low 16 bits of the number of the block whose pass made the dump

Sums are two's complement and wrap modulo 2\ :sup:`24`. The block of a
dump is the block that holds the first sample of the new integration. When
the boundary falls on a block edge, that is the block after the one that
holds the last sample of the old integration.

1.2 Epoch words
---------------

The four epoch words of channel *c* are written at a latched epoch in the
layout of the Engine Datapath Specification, Section 1.8 (words 0 and 1
from the replica generator, words 2 and 3 from the carrier NCO). They keep
their values until the channel's next latched epoch.

1.3 Staging record
------------------

Software writes the 16 words of a channel record into the staging record
before a commit. Staging word *k* is record word *k* in the layout of the
Engine Datapath Specification, Section 1.2, so the record can be copied
word for word. The table below summarizes what each word holds and how the
band uses it when the commit is loaded.

.. list-table::
   :header-rows: 1

   * - Word
     - Fields
     - Use at the load
   * - 0
     - ``enable``, ``first``, ``memory_code``, ``sub_enable``,
       ``code_number``, ``sec_last``, ``code_last``, ``shape_width``,
       ``sub_spacing``
     - ``enable`` becomes the channel's enable, and ``first`` is ignored
       and set to ``enable``
   * - 1
     - ``int_length``, ``int_count``, ``code_spacing``, ``very_spacing``
     - ``int_length`` is in prompt code chips, and ``int_count`` is the
       number of chips that the prompt has entered in the current
       integration by sample 0 of the start block (Band Engine
       Specification, Section 8.1)
   * - 2
     - ``sec_code``
     - as written
   * - 3, 4
     - LFSR feedback masks and initial states
     - as written
   * - 5
     - LFSR states
     - as written
   * - 6
     - ``carrier_phase``, ``carrier_cycles``
     - as written
   * - 7
     - ``carrier_rate``, ``code_rate``
     - as written, and every rate update armed for the channel is discarded
   * - 8
     - ``code_frac``, ``code_chip``, ``code_sec``
     - as written
   * - 9
     - ``sub_phase``, ``sub_rate``
     - as written
   * - 10
     - ``gen_chip``, ``gen_sec``, ``window``
     - as written
   * - 11
     - spare, written as zero
     - copied to the state SRAM, with the start block in bits [15:0]
   * - 12 to 15
     - spare, written as zero
     - copied to the state SRAM

A write to word 1 with ``int_length`` below 130 is refused, and every
staging write is refused while a commit is pending. A refused write
changes nothing and sets the staging error flag. The staging record can be
read at any time.

A commit is pending from the cycle after an accepted commit executes to
cycle 63 of the drain window of the pass that loads it, the last cycle of
its copy into the state SRAM (Band Engine Specification, Section 4.1).
A staging write or commit that executes in that range is refused with
the staging or commit error flag, and from the next cycle on neither is
refused for a pending commit. A commit that is dropped, or cleared by a
restart of the ring, is pending up to and including the cycle in which
that happens. Status bit 0 shows the pending state, and a status read
returns it as it stands in the cycle in which the read executes.

1.4 Commit word
---------------

A write to word 0x200 commits the staging record to one channel. Its
fields are listed below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - channel *c*
   * - [15:4]
     - ignored
   * - [31:16]
     - start block *b*
   * - [63:32]
     - ignored

The commit is refused when a commit is already pending, or when *b* minus
the next block (status bits [31:16] plus one) modulo 2\ :sup:`16` is not in
1 to 32,767. A start block of status bits [31:16] plus 2 is therefore the
earliest that is accepted. The band answers every commit with one
response on the control port, bit 0 set when it accepted the commit
(Malinau-CHM Interface Specification, Section 2.1), so that the top clears
the channel's loop state only for an accepted commit. It answers every
write of staging word 0 in the same way, bit 0 set when it took the write,
so that the top's copy of the staged ``enable`` follows the record that
the band holds. Loading and completion are described in the Band Engine
Specification, Section 6.

The loop state is cleared when the commit is accepted, not when it is
loaded. A commit that is accepted and later dropped, because an overrun
skipped the round over its start block, or cleared by a restart of the
ring, leaves the loop state cleared while the channel keeps its previous
record. Software therefore confirms the load by the commit-done flag before
it relies on the channel (Tracking Engine Specification, Section 5.5).

1.5 Rate-update words
---------------------

An update of channel *c* is written as two words, first 0x210 + 2c and then
0x211 + 2c. Other requests may come between them, but the second word
completes the update only if the last first word written to any channel
was for channel *c*. The fields are listed below.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0x210 + 2c
     - [31:0]
     - carrier rate
   * - 0x210 + 2c
     - [63:32]
     - code rate
   * - 0x211 + 2c
     - [31:0]
     - subcarrier rate
   * - 0x211 + 2c
     - [47:32]
     - block *k* of the dump that the update was computed from
   * - 0x211 + 2c
     - [63:48]
     - ignored

The update is applied at the channel's pass over block k + 3, unless *k*
is earlier than the start block of the channel's most recent commit load.
Such an update comes from the signal that the channel tracked before, and
it is discarded without an error flag and without being counted. The
checks for a late or early update, the entries that hold armed updates and
the start-block check are given in the Band Engine Specification, Section
7.

1.6 Status word
---------------

The band status word at 0x201 has the fields below. Writing a 1 to a W1C
bit clears it. A flag whose condition arises in the cycle in which the
clear executes, or in the cycle before, stays set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Meaning
   * - 0
     - commit pending
     - R
     - a commit is accepted and not yet complete (Section 1.3)
   * - 1
     - commit done
     - W1C
     - a commit has completed
   * - 2
     - overrun
     - W1C
     - the writer reached a block that the engine had not finished
   * - 3
     - restart
     - W1C
     - the ring restarted after ``smp_rst_n``
   * - 4
     - commit error
     - W1C
     - a commit was refused or dropped
   * - 5
     - staging error
     - W1C
     - a staging write was refused
   * - 6
     - rate error
     - W1C
     - a rate update was dropped (writing 1 also clears bits [47:32])
   * - 7
     - epoch error
     - W1C
     - an epoch was refused or dropped
   * - 8
     - round active
     - R
     - the engine is running a round
   * - [15:9]
     - longest pass
     - R
     - longest pass since ``core_rst_n``, in ``core_clk`` cycles, saturating at 127
   * - [31:16]
     - round block
     - R
     - block of the most recently started round (the next block minus one)
   * - [47:32]
     - dropped updates
     - R
     - number of dropped rate updates, modulo 2\ :sup:`16`
   * - [63:48]
     - enables
     - R
     - enable of channel *c* in bit 48 + *c*

A pass is measured from its pass-start cycle to the pass-start cycle of the
next pass of the same round, and the last pass of a round from its
pass-start cycle to the cycle after its ``done``. Slots of disabled channels
count as passes. The field reads 0 until the first round has ended.

All fields are cleared by ``core_rst_n``. After the release, bits [31:16]
hold the round block from the first round on, once the band has aligned
its count with band 0's (Band Engine Specification, Section 2.6).

1.7 Requests that meet
----------------------

Requests on the control port take effect in request order. The outcomes
where a request meets the engine on one word or resource are listed below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - commit against the load of its channel
     - cannot meet, because an accepted commit names a block at least two
       ahead of the most recently started round, so the load comes at
       least one round later
   * - commit for the next block or an earlier one (late)
     - refused with the commit error flag, and nothing changes
   * - commit while another is pending
     - refused with the commit error flag, and the pending commit is kept
   * - staging write while a commit is pending
     - refused with the staging error flag, so the loaded record is the
       committed one
   * - rate update against the load of its pass
     - applied if its second word executes by cycle 35 of the prefetch
       window, dropped as late from cycle 36 on
   * - rate update too late for its pass
     - dropped, with the rate error flag set and the dropped count advanced
   * - rate update and commit of its channel
     - the committed rates are used, every update armed for the channel
       when its commit is loaded is discarded, and a later update whose
       *k* is earlier than the commit's start block is discarded when its
       pass is loaded, all without an error
   * - read of a live word against its read-modify-write
     - the read sees the word before or after the write, by the cycle in
       which it executes, and the order is not specified to software
   * - read of a dumped or epoch word after its event
     - returns the new word until the channel's next dump or epoch event
   * - epoch against the start of the round over its block
     - joins the round if it is at the pins by cycle 64 of the round's
       first window, and is refused with the epoch error flag after that
   * - ring read and write on one word
     - only in an overrun, in which the read data is undefined and the
       overrun flag is set
   * - any request while ``core_rst_n`` is low
     - lost, with ``ctl_req_ready`` low
