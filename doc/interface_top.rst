3 Register map
==============

3.1 Access
----------

The block is an APB3 slave on ``apb_clk`` with a 16-bit byte address and
32-bit data. Every register lives in the core domain, so every access,
read or write, crosses into ``core_clk`` and back. ``apb_pready`` is held
low while the access crosses and rises for exactly one ``apb_clk`` cycle to
complete it. ``apb_prdata`` and ``apb_pslverr`` are valid in that cycle
only. Address bits [1:0] are ignored. A new access is taken only in an
access phase (``apb_psel`` and ``apb_penable`` high), so the slave needs no
setup phase from the master.

An access completes with ``apb_pslverr`` high and has no effect in the
following cases. No other access is refused.

.. list-table::
   :header-rows: 1

   * - Case
     - ``apb_prdata``
   * - the core domain is in reset, or has just left it (Section 7.5)
     - 0
   * - an address that no register or window of Section 3.3 holds
     - 0
   * - a write to a read-only register (ID, SAMPLE, EPOCH_TIME)
     - 0
   * - a write of a value below 4,096 to EPOCH_PERIOD or PPS_PERIOD
     - 0
   * - a loop-state write to a channel whose hold bit is clear
     - 0

A read of a write-only band word (commit, rate updates) is passed to the
band like any other and returns what the band returns.

3.2 64-bit words
----------------

Band control words, code-store words, loop-state words and the time
registers are 64 bits wide. Each takes two APB addresses: the low half
(bits [31:0]) at the 8-byte-aligned address and the high half (bits
[63:32]) at the address plus 4. The core side of the APB unit has one
write holding register and one read holding register, used for every
64-bit word, as below.

.. list-table::
   :header-rows: 1

   * - Access
     - Effect
   * - write low half
     - ``apb_pwdata`` is stored in the write holding register, and nothing
       else changes
   * - write high half
     - one 64-bit write of {``apb_pwdata``, write holding register} to the
       word addressed
   * - read low half
     - one 64-bit read of the word addressed, which returns bits [31:0] and
       stores bits [63:32] in the read holding register
   * - read high half
     - the read holding register is returned, and nothing is read

A high-half access never checks which low half came before it, so software
writes and reads the two halves of a word in that order, without another
64-bit access in between. Both holding registers are cleared by the core
domain's reset. A refused access (Section 3.1) leaves them unchanged.

3.3 Address map
---------------

The address space is divided as below.

.. list-table::
   :header-rows: 1

   * - Byte address
     - Contents
   * - 0x0000 to 0x0047
     - global registers (Section 3.4)
   * - 0x0100 to 0x0127
     - tracking engine registers (Section 3.5)
   * - 0x2000 to 0x27FF
     - loop state, 64-bit words (Section 3.5)
   * - 0x4000 to 0x7FFF
     - code store, 64-bit words (Section 3.6)
   * - 0x8000 to 0xFFFF
     - band *b* control space at 0x8000 + 0x2000b, 64-bit words (Section 3.7)

Every other address, and every address in these ranges that Sections 3.4
and 3.5 do not list (0x0024, for example), is refused with ``apb_pslverr``.

3.4 Global registers
--------------------

The global registers are listed below. Reset values apply after the core
domain's reset. Bits that the tables do not list read as zero, and writes
to them are ignored. TIME, EPOCH_NEXT, PPS_NEXT and EPOCH_TIME are 64-bit
registers of which bits [63:48] read as zero and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - R
     - 0x43484D01
     - block identification
   * - 0x0004
     - STATUS
     - R/W1C
     - 0
     - sticky flags, listed below
   * - 0x0008
     - OBS_CTRL
     - R/W
     - 0
     - bit 0 ENABLE: observables records are produced
   * - 0x000C
     - OBS_LOST
     - R/W
     - 0
     - bits [15:0] lost-record count, saturating at 65,535 and cleared by
       any write
   * - 0x0010
     - TB_CTRL
     - R/W
     - 0
     - time base control, listed below
   * - 0x0014
     - PPS_WIDTH
     - R/W
     - 0x00002DF0
     - bits [15:0] pulse width in core cycles (11,760 is 100 us), where 0
       gives no pulse
   * - 0x0018
     - EPOCH_PERIOD
     - R/W
     - 0x00004FEC
     - internal epoch period in samples, 4,096 or more (20,460 is 1 ms)
   * - 0x001C
     - PPS_PERIOD
     - R/W
     - 0x013831E0
     - PPS period in samples, 4,096 or more (20,460,000 is 1 s)
   * - 0x0020
     - SAMPLE
     - R
     - 0
     - bits [17:0] band 0 sample count (four times ``epoch_word``)
   * - 0x0028, 0x002C
     - TIME
     - R/W
     - 0
     - 48-bit time in samples, preset by a write
   * - 0x0030, 0x0034
     - EPOCH_NEXT
     - R/W
     - 0
     - time of the next internal epoch
   * - 0x0038, 0x003C
     - PPS_NEXT
     - R/W
     - 0
     - time of the next PPS
   * - 0x0040, 0x0044
     - EPOCH_TIME
     - R
     - 0
     - time of the most recent epoch, from either source

The STATUS fields are listed below. Writing 1 to a bit clears it, and a
flag that is set in the same cycle as its clear stays set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Set when
   * - 0
     - SMP_GAP
     - the sample domain enters reset (Section 5.3)
   * - [7:4]
     - BAND_ERROR
     - bit 4+b: band *b* raises an event with ``evt_error``
   * - 8
     - TRK_OVERRUN
     - the tracking engine reports a dump overrun (``stat_overrun``)
   * - 9
     - TRK_DROPPED
     - the tracking engine reports an abandoned update (``stat_dropped``)
   * - other
     - 
     - read as zero

The TB_CTRL fields are listed below.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Contents
   * - 0
     - EPOCH_ENABLE
     - epochs are issued
   * - 1
     - EPOCH_SOURCE
     - 0 for internal epochs from EPOCH_NEXT and EPOCH_PERIOD, 1 for
       ``epoch_in``
   * - 2
     - PPS_ENABLE
     - pulses are issued on ``pps_out``
   * - other
     - 
     - read as zero

3.5 Tracking engine registers
-----------------------------

The tracking engine's configuration and hold bits are plain 32-bit
registers, listed below, reset to zero by the core domain's reset. Their
fields are given in the tracking engine's register table (Malinau-CHM
Tracking Engine Specification, Section 1.3).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0100 + 8b
     - GAIN\ *b*
     - R/W
     - loop gains of band *b* (``cfg_gain``)
   * - 0x0104 + 8b
     - MODE\ *b*
     - R/W
     - discriminator modes of band *b* (``cfg_mode``)
   * - 0x0120
     - HOLD_LO
     - R/W
     - hold bits of channels 0 to 31, bit *n* for channel *n* = 16b + c
   * - 0x0124
     - HOLD_HI
     - R/W
     - hold bits of channels 32 to 63, bit *n* - 32 for channel *n*

Loop-state word *a* (0 to 255) is at 0x2000 + 8a and is reached with the
64-bit rule of Section 3.2. Channel 16b + c owns words 4(16b + c) to
4(16b + c) + 3. A read is always done. A high-half write is done only if
the channel's hold bit is set when the engine takes it. Otherwise it
completes with ``apb_pslverr`` and changes nothing.

The engine clears a channel's loop state whenever the band accepts a
commit of the channel with ``enable`` set, whether the channel was enabled
before or not. The APB unit keeps a copy of each band's staged enable bit,
which it takes from every high-half write to band word 0x180 that the band
accepts (Section 2.1), so a staging write refused under a pending commit
leaves the copy as the band's record holds it. When the band accepts a
high-half write to its commit word (0x200) that names channel *c* and the
band's copy is set, the engine is told to clear the channel's loop state
before the APB access of the commit completes, so every APB access made
after it sees the cleared state. The clear carries the commit's start
block *b* (bits [31:16] of the commit word), and the engine abandons every
later update of a dump of the channel from a block earlier than *b*, so
the previous signal's dumps never reach the new loop state (Tracking
Engine Specification, Section 6). The copies are cleared by the core
domain's reset. A commit that the band refuses (Band Control Space, Section
1.4) has no effect, on the loop state as in the band, and software that has
a commit refused writes it again (Tracking Engine Specification, Section
5.5). A commit that the band accepts and later drops, or that a restart of
the ring clears, has cleared the loop state all the same.

3.6 Code store window
---------------------

Code-store word *a* is at 0x4000 + 8a, where *a* is the code word address
of Section 2.2 (``64n + w`` for word *w* of code *n*). Words are written and
read with the 64-bit rule of Section 3.2. The chips of a word are laid
out as the code generator reads them. The store is not initialized by
reset.

3.7 Band windows
----------------

Word *w* (0x000 to 0x3FF) of band *b*'s control space (Section 2.1) is at
0x8000 + 0x2000b + 8w. A high-half write issues one write request with
``ctl_req_addr`` = *w*, and a low-half read issues one read request. The
band's control space defines what each word does. Software reaches the
staging record at words 0x180 to 0x18F, the commit at 0x200 and the band
status at 0x201 this way, and can read live and dumped sums and epoch
latches.

4 Observables stream
====================

4.1 Records
-----------

While OBS_CTRL.ENABLE is set, every band event with ``evt_dump`` or
``evt_epoch`` makes a record pending for its band, channel and kind. The
observables unit reads each pending record from the band through the
control port and sends it on the AXI4-Stream interface as 32-bit words.
``obs_tlast`` is high on the last word of every record and low on every
other word. ``obs_tvalid``, ``obs_tdata`` and ``obs_tlast`` are driven from
registers and hold their values while ``obs_tvalid`` is high and
``obs_tready`` is low.

The first word of every record is its header, as below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - [31:28]
     - kind: 1 dump, 2 epoch
   * - [27:24]
     - zero
   * - [23:16]
     - record length in words, header included: 19 (dump) or 11 (epoch)
   * - [15:6]
     - zero
   * - [5:4]
     - band
   * - [3:0]
     - channel

A dump record carries the nine dumped sums of channel *c*, word
``0x090 + 9c + t`` for tap *t* from 0 to 8, in the layout of Section 2.1.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - header
   * - 1 + 2t
     - dumped word of tap *t*, bits [31:0]
   * - 2 + 2t
     - dumped word of tap *t*, bits [63:32]

An epoch record carries the time of the epoch and the four epoch latches
of channel *c*, words ``0x120 + 4c + k`` for *k* from 0 to 3.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - header
   * - 1
     - EPOCH_TIME bits [31:0]
   * - 2
     - EPOCH_TIME bits [47:32] in bits [15:0], zero above
   * - 3 + 2k
     - epoch word *k*, bits [31:0]
   * - 4 + 2k
     - epoch word *k*, bits [63:32]

EPOCH_TIME is taken when the record's reads start. The epoch periods that
the register map allows (4,096 samples at least) are longer than the time
in which a record waits for its band's epoch latches, so the time belongs
to the epoch that made the latches unless a record has waited longer than
one epoch period.

4.2 Order and admission
-----------------------

The unit holds the records in a first-in, first-out buffer behind the
output register. It starts a record only when the buffer has room for the
whole record, and the stream takes no word of a record until the record's
last word has been read from the band, so a record is never cut and the
framing never breaks, whatever ``obs_tready`` does. One record is read at a
time, and its words leave in the order above. Records leave in the order
in which they were completed.

Pending records are taken in a fixed round over the 128 sources, one
source a cycle while no record is being read, in the order band 0 channel
0 dump, band 0 channel 0 epoch, band 0 channel 1 dump, and so on to band 3
channel 15 epoch, then from the start again. A record that is pending when
the round reaches it is started as soon as the buffer has room for it,
and the round waits at that source until then. The round therefore comes
back to every source after at most 128 cycles plus the reading of the
records in between.

4.3 Lost records
----------------

A record is lost when a newer dump or epoch latch of the same kind, band
and channel is written in the band before the record has been read whole.
OBS_LOST then increments by one, and the newer record takes its place:

- If the record is still pending, the newer record's event replaces it in
  the cycle in which the event reaches the observables unit.
- If the record's reads have started, the record is discarded when its
  reads end, and the newer record is read next.

A record whose reads have started is discarded in either of two cases:

- An event of the same kind, band and channel reaches the unit in any
  cycle from the cycle in which the record starts to its close cycle, the
  cycle after its last read response.
- For a dump record, bits [63:48] of a dumped word, the block number of
  the dump (Band Control Space, Section 1.1), differ from those of tap 0.

The decision is made in the close cycle, in which a record that is kept
is committed. OBS_LOST shows a discarded record from the second cycle
after its close cycle, and a pending record that an event replaces from
the second cycle after that event reaches the unit. A discard never
makes the source pending by itself. The newer dump or latch does that
with its own event, which reaches the unit by the close cycle of any
record that read one of its words (Top Services Specification, Section 5).

The stream therefore carries only whole records, each from a single dump
or a single epoch latch, and never sends the same dump or latch twice.
While OBS_CTRL.ENABLE stays set, every dump or latch that is not sent is
counted exactly once. Only one record of a kind and channel is ever
pending. A dump never overtakes an epoch record or the reverse, because
the band keeps them in separate words.

Clearing OBS_CTRL.ENABLE clears every pending record without counting it
and stops the lost count. A record whose reads have started is still sent
whole, unless it is discarded under the rule above, in which case it is
neither sent nor counted.

With the nominal workload, ``obs_tready`` can be held low for a whole
round (1,088 cycles) across an epoch and every record still arrives,
because each epoch latch and dumped sum stays in the band until its next
epoch or dump.

5 Time, epoch and PPS
=====================

5.1 Time counter
----------------

TIME is a 48-bit count of samples. It advances by four for every ring word
that band 0 reports, that is by four times the change of band 0's
``epoch_word``, two core cycles after the change is seen at the top's
input. A write to TIME loads it, and the count continues from the written
value.
All time comparisons are made on the difference modulo 2\ :sup:`48`: an
event is due when ``(TIME - NEXT) mod 2^48`` is below 2\ :sup:`47`, so a
counter wrap never fires an event early. A value of NEXT written more than
2\ :sup:`47` samples behind TIME is read as in the future.

SAMPLE is the band's own sample count, ``4 * epoch_word`` modulo
2\ :sup:`18`. Every ``epoch_sample`` sent to the bands is in this count.
The offset between TIME and SAMPLE is fixed by the last TIME write or the
last gap. In every cycle in which ``epoch_valid`` is low, ``epoch_sample``
carries SAMPLE as it stood one cycle earlier, and the bands use it to
number their blocks as band 0 does after a reset (Band Engine
Specification, Section 2.6).

5.2 Epochs
----------

With TB_CTRL.EPOCH_ENABLE set and EPOCH_SOURCE 0, an epoch is due when TIME
reaches EPOCH_NEXT. The time base then sends ``epoch_valid`` for one cycle
to all four bands, with ``epoch_sample`` set to the sample that corresponds
to EPOCH_NEXT in the band's count, copies EPOCH_NEXT into EPOCH_TIME and
adds EPOCH_PERIOD to EPOCH_NEXT. The epoch therefore falls on the sample
programmed, although it is detected up to three samples later because
TIME moves in steps of four. If EPOCH_NEXT is already behind TIME when
epochs are enabled, an epoch is issued at once and then one every other
cycle until EPOCH_NEXT is ahead again, so software sets EPOCH_NEXT ahead
of TIME first.

With EPOCH_SOURCE 1, ``epoch_in`` is registered on ``core_clk``, and a 0 to
1 change between two successive registered values issues an epoch at the
current time: ``epoch_sample`` is SAMPLE and EPOCH_TIME is TIME, both as
they stand in the first cycle in which the register holds 1. The pulse on
``epoch_in`` must be high and then low for at least two core cycles each.

``epoch_valid`` leaves the top 4 cycles after the ``epoch_word`` change
that makes an internal epoch due, and 1 cycle after the first cycle in
which the ``epoch_in`` register holds 1.

5.3 PPS
-------

With TB_CTRL.PPS_ENABLE set, a pulse is due when TIME reaches PPS_NEXT.
``pps_out`` is then driven high for PPS_WIDTH core cycles and PPS_PERIOD is
added to PPS_NEXT. A pulse keeps the PPS_WIDTH that stood when it became
due. ``pps_out`` rises 4 cycles after the ``epoch_word``
change that makes it due. A pulse that is due while ``pps_out`` is still
high restarts the width count. Clearing PPS_ENABLE ends no pulse already
started. ``pps_out`` comes straight from a register.

5.4 Gap after a sample-domain reset
-----------------------------------

When the sample domain enters reset, the band's ring restarts at word 0
and ``epoch_word`` returns to 0 (Section 2.5). The time base holds TIME at
its value while the sample domain is in reset and takes ``epoch_word`` as
its new reference, so the return to zero adds nothing. It then counts on
from the first new ring word. The samples missed during the reset are not
counted, and STATUS.SMP_GAP is set at the third or fourth ``core_clk``
edge after ``smp_rst_n`` is asserted. Software must preset TIME again if
it needs absolute time. EPOCH_NEXT and PPS_NEXT keep their values, in
TIME.

The time base sees the sample domain's reset through its own sample-live
flag on ``core_clk``, which falls at the second or third edge after
``smp_rst_n`` is asserted and rises at the third or fourth edge after its
release. The core domain's reset clears the flag as well, and it then
rises at the second edge after the release. While the flag is low, and for
seven cycles after it rises, the time base follows ``epoch_word`` without
counting. A sample-domain reset asserted before the first ``core_clk``
edge after the release of a core-domain reset sets no gap. One asserted
later lets the flag rise for at least one cycle, so it sets the gap.

After the core domain's reset, TIME is 0. Band 0 loads its word count from
its ring pointer at the sixth edge after the release of the core domain's
reset, and the change of ``epoch_word`` that follows is the last one that
the follow window hides. The step at which each band aligns its count with
band 0's, seven edges after that load, leaves band 0's count unchanged
(Band Engine Specification, Section 2.6). TIME therefore counts every
ring word from the one after the load on.

6 Contention
============

6.1 Band control port
---------------------

Three requesters share each band's control port: the APB unit, the
tracking engine and the observables unit. A per-band arbiter in the top
grants at most one request a cycle, while the band's ``ctl_req_ready`` is
high. A request that the band answers (a read, a commit or a write of
staging word 0, Section 2.1) is granted only while fewer than eight of them
are outstanding on that band. Each requester hands its requests to two
request slots of its own at the arbiter, and the arbiter grants among the
slots. It grants in rotating
order: after a grant to one requester the others come first, in the order
tracking engine, observables unit, APB unit. A request at the head of its
slots is therefore granted within three grants. Requests leave the top from
a register one cycle after their grant, and at the earliest two cycles
after the requester hands them over.

The arbiter keeps the requester of each outstanding answered request in a
queue and returns each response to it. Because the band answers in request
order, every requester sees its own responses in its own request order. Requests
from different requesters to one word take effect in the order in which
they are granted, and a read returns the word as written by every request
granted before it.

6.2 Loop state
--------------

The tracking engine owns its loop state and its SRAM. An APB access to
loop state is handed to the engine, which takes it when the SRAM is free
of updates and clears, so the access and an update of the same channel
take effect in the order in which the engine takes them. A write is
done only while the channel's hold bit is set, and a write without it is
refused (Section 3.5). What the engine does with updates of a held
channel is given in the tracking engine's specification.

6.3 Code store
--------------

In cycle *t* bank *k* belongs to band ``(k + t) mod 4``. A band's request
always takes its bank in the cycle that the band owns it, and bands never
wait. An APB access to the code store waits for the first cycle in which
the addressed bank is not claimed by its owner, and is done in that cycle:
a write is written, and a read is read. Band reads that reach the bank
before that cycle return the old word, and band reads after it the new one.
``apb_pready`` rises only after the write is done. A band fetches only a
few words in each pass, so free slots are frequent, but the top sets no
bound on the wait.

6.4 Records overtaken
---------------------

A dump or epoch that overtakes an unread record is covered in Section 4.3.

7 Resets
========

7.1 Common rules
----------------

Each domain's reset is asserted asynchronously and released through one
synchronizer in the top, two cycles of its own clock after the pin rises.
In the test modes the synchronizers are bypassed. The released core and
sample resets go to all four bands. A reset of one domain alone leaves the
other domains running. Every flag by which one domain sees another's reset
falls and rises on its own clock.

The APB crossing has a request toggle in the APB domain and an acknowledge
toggle in the core domain. Each side is reset by its own domain only. While
the core domain is in reset, and until the APB side sees it up again, the
APB side refuses accesses and clears its request toggle. While the APB
domain is in reset, and for five or six ``core_clk`` cycles after it, the
core side starts no request, follows the request toggle and clears its
acknowledge toggle. After the core domain's reset the core side takes no
request for 31 ``core_clk`` cycles. The APB side takes an access only 31
``apb_clk`` cycles after it sees the core domain up, or after the APB
domain's reset. Both toggles are therefore 0 before either side takes new
work, and no request is replayed or invented after a reset of either side,
whatever the number of accesses before it. The Top Services Specification,
Section 3, derives these counts and the range of ``apb_clk`` periods for
which they hold.

7.2 ``core_rst_n`` alone
------------------------

Every core-domain register of the top and the bands returns to its reset
value, and the code store's contents, the tracking loop state and the
band SRAMs are kept. An APB access under way is completed with
``apb_pslverr`` at the third or fourth ``apb_clk`` edge after the reset is
asserted, unless its acknowledge arrives first, and a write under way may
or may not have taken effect. An access whose ``apb_pready`` is already
high when the reset is asserted completes as it stands. Every APB access
whose access phase is sampled while the core domain is in reset, or before
the APB side sees it up again (Section 7.5), completes with ``apb_pslverr``
and no effect.

The observables stream is cleared: a record partly sent is cut, and
``obs_tvalid`` is low from the first cycle of the reset. Pending records
and the lost count are cleared. ``pps_out`` is low.

Every band aligns its block numbers with band 0's before its first round
(Band Engine Specification, Section 2.6), so the bands number every block
and every epoch alike after the reset.

7.3 ``smp_rst_n`` alone
-----------------------

The top's sample input registers are cleared and the bands restart their
rings at word 0 (Band Engine Specification, Section 2.5), and every band
numbers the new blocks as band 0 does. The time base marks the gap
(Section 5.4). Each band and the time base see the reset through their own
sample-live flags, which fall at the second or third ``core_clk`` edge
after the assertion, so the restart and the gap follow for any phase of the
reset against ``core_clk``. APB and the observables stream go on.

7.4 ``apb_rst_n`` alone
-----------------------

The APB side's state is cleared, and the core side of the crossing follows
it from the second or third ``core_clk`` edge after the assertion. An access
that the core side has already started finishes there: a write takes effect,
a read is discarded, and no acknowledge is sent. A request that has not
reached the core side by then is dropped. A write under way when
``apb_rst_n`` is asserted may therefore take effect or not. The core side
takes no new request until an access that it started has finished. The first
access after the reset is an ordinary one: its access phase can begin in the
first ``apb_clk`` cycle after the slave leaves reset, or earlier, because
``apb_pready`` stays low until the access is done. It is taken at the 32nd
``apb_clk`` edge after the slave leaves reset.

7.5 First access after a reset
------------------------------

The table below gives the outcome of an access that starts in the first
``apb_clk`` cycle after each reset pin is released, with ``apb_clk`` rising
edges numbered from the rise of the pin. For ``core_rst_n`` the outcome
follows from the edge that samples the access phase.

.. list-table::
   :header-rows: 1

   * - Reset released
     - Outcome
   * - ``core_rst_n``
     - ``apb_pslverr`` and no effect. An access sampled at one of the
       first four edges is refused whatever the phase of the two clocks,
       and this covers every access that starts in the first cycle. From
       the eighth edge on, accesses are normal. At the fifth to seventh
       edges either outcome can occur, and nothing is replayed in either
       case. An access that is not refused is taken at the 36th to 39th
       edge, with wait states until then.
   * - ``smp_rst_n``
     - normal
   * - ``apb_rst_n``
     - normal, with wait states. The slave leaves reset at the second or
       third edge and takes the access 32 edges later, at the 34th or 35th
       edge.
   * - ``core_rst_n`` and ``apb_rst_n`` together
     - an access sampled before the eighth ``apb_clk`` edge after the later
       release completes either normally or with ``apb_pslverr`` and no
       effect, and later accesses are normal
