======================================
Malinau-CHM Top Services Specification
======================================

1 Code store
============

The code store holds four RM_IHPSG13_1P_512x64_c2_bm_bist banks behind
``chm_sram_512x64``. Word *a* of the code address (``64n + w``) lies in bank
``a mod 4`` at row ``a / 4``, which is the interleave of Section 2.2 of the
interface specification. A two-bit slot counter *t* runs freely from the
core reset, and in cycle *t* bank *k* belongs to band ``(k + t) mod 4``.

Each band's ``code_phase`` comes from its own register in the top, loaded
with ``(b - t - 2) mod 4`` for the next cycle, so that the band's input
register names in cycle *t* the bank that the band owns in cycle *t* + 1.
The top neither queues nor arbitrates band requests. In every cycle the
address of bank *k* is taken straight from its owner's request register,
and the bank is enabled only if that request is valid and names bank *k*
(``code_req_addr[1:0] = k``). A request that a band holds past its slot is
therefore ignored in the other banks' slots and is read again four cycles
later. The owner of each bank is decoded one cycle ahead into a one-hot
register beside the bank, so a band's request register reaches the macro
through a multiplexer and the bank compare only. Every DOUT bit of a bank
goes straight into a register in the top, and band *b* receives, in cycle
*t*, the register of bank ``(b - t + 2) mod 4``, selected by a one-hot
register of its own that is decoded one cycle ahead. The cycles of one
fetch are given in Section 5.4.

In the first cycle after the core reset the bands' ``code_phase`` input
registers still hold their reset values, so a band issues no fetch in that
cycle.

The APB unit reaches the store through one request port. Its request,
direction, address and write data are registered at the store, because the
APB unit sits at the south end of the spine, so the store sees a request
one cycle after the APB unit raises it. The registered request waits until
the addressed bank's owner does not claim it and takes the bank in that
cycle (a write, or a read of the row). The read data is registered once
more beside the banks and returned with a registered done flag. Because
the request register still shows the finished access until the APB unit
has seen done, the store takes no new access until the request register
has fallen. The table below gives the APB access in cycles from the free
slot.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - bank enabled for the APB access, no band claiming it
   * - 1
     - DOUT valid at the data register input
   * - 2
     - read data in the bank's data register
   * - 3
     - access done, read data in the APB return register

2 Time base
===========

The time base counts samples from band 0's ``epoch_word``. The count is
registered once at the top's input. Each cycle the change of the
registered count over the previous cycle, times four, is added to the
48-bit TIME, so TIME and SAMPLE move two cycles after the band's output
changes. SAMPLE is the registered count times four, modulo
2\ :sup:`18`, and is exactly the band's own sample numbering.

The sample domain's reset reaches the time base as its own sample-live
flag, a ``chm_live_sync`` on ``core_clk`` like each band's (Band Engine
Specification, Section 2.2). Its first stage is cleared by the synchronized
``smp_rst_n`` and its two further stages by the core reset. The flag falls
at the second or third ``core_clk`` edge after ``smp_rst_n`` is asserted,
rises at the third or fourth edge after its release, and rises at the
second edge after the core reset. While the flag is low, and for seven
cycles after it rises, the time base follows ``epoch_word`` without adding
the change. The flag's falling edge gives a one-cycle pulse on
``smp_gap``, which sets STATUS.SMP_GAP at the next edge and clears the
tracking engine's start-block check flags. A sample reset asserted before
the first ``core_clk`` edge after a core reset's release keeps the flag low
and sets no gap, and TIME is then still 0. One asserted at a later point
lets the flag rise for at least one cycle and sets the gap.

Band 0's flag and the time base's flag fall independently, each at the
second or third edge. Band 0's count is zero from the edge after its flag
falls, so the time base's input register takes the zero at the fifth edge
after the assertion at the earliest, while the follow window has begun by
the fourth. The return to zero is therefore never added.

After the core reset band 0 loads its word count at the sixth edge, so
``epoch_word`` changes from 0 to the loaded count at the seventh edge and
the registered count at the eighth. The follow window ends with the ninth
edge, so that change is not added, and TIME counts from the tenth edge on.
Band 0's alignment with its own relayed count (Band Engine Specification,
Section 2.6) never changes its count, so nothing else has to be skipped.
After the sample domain's reset band 0's count stays at zero until its
first new word, so the seven cycles after the flag rises hide no change.

The bands number their blocks from band 0's count, which the time base
relays on ``epoch_sample``. In every cycle in which no epoch is sent,
``epoch_sample`` is loaded with SAMPLE, so while ``epoch_valid`` is low it
holds SAMPLE of the cycle before, which is four times band 0's
``epoch_word`` of three cycles before. An epoch replaces it for the one
cycle of ``epoch_valid``.

The epoch and PPS compares are pipelined. Each cycle the differences
``TIME - EPOCH_NEXT`` and ``TIME - PPS_NEXT`` modulo 2\ :sup:`48` are formed,
and their sign bits and the low 18 bits of the epoch difference are
registered with SAMPLE. An event is due when its registered sign bit is
clear. Because the compare is one cycle old, it is ignored in the cycle
after its NEXT changes, after an event fires and after a TIME write. The
table below gives the cycle of each step after a change of ``epoch_word``
is first seen at the top's input in cycle *n*.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - *n*
     - ``epoch_word`` changes at the input register
   * - *n* + 1
     - the registered count changes
   * - *n* + 2
     - TIME and SAMPLE change
   * - *n* + 3
     - the registered compare shows the event due, and it fires
   * - *n* + 4
     - ``epoch_valid`` is high for one cycle, or ``pps_out`` rises

For an internal epoch, ``epoch_sample`` is the registered SAMPLE less the
registered low 18 bits of ``TIME - EPOCH_NEXT``, which is the sample that
corresponds to EPOCH_NEXT in the band's count. For an external epoch,
``epoch_in`` passes two registers. A 0 in the second and a 1 in the first
fires the epoch in that cycle, with SAMPLE and TIME of that cycle, and
``epoch_valid`` is high in the next cycle.

``pps_out`` is a register loaded with ``remaining != 0`` of the width counter's
next value, so the pulse is exactly PPS_WIDTH cycles long and starts in the
cycle after the PPS fires.

The sums ``EPOCH_NEXT + EPOCH_PERIOD`` and ``PPS_NEXT + PPS_PERIOD`` are
registered every cycle, so an event that fires loads its NEXT from
registers through a carry select only. Each sum is formed in four 12-bit
parts, and the upper three are formed both with and without a carry in,
where bits [47:36] are NEXT[47:36] or its increment. The sum wraps modulo
2\ :sup:`48` like the NEXT registers. A fire uses the sum formed in the
cycle before, which is never stale, because NEXT changes only by a write
or a fire and either one makes the compare ignored in the next cycle. The
APB unit passes each period to the time base as it will stand in the next
cycle, which is the write data in the cycle in which a period write lands,
so a period write in the cycle before a fire is in the sum.

This pipeline was added after the RTL freeze, with no change at the ports
or registers. The top's sign-off run R23 (commit 1ddd34f) missed setup by
0.714 ns at the slow corner on 36 endpoints. The worst ran from
``u_apb.epoch_period`` to ``u_time_base.epoch_next`` through about 40
gates of the 48-bit add (a 32-bit add of the period to
``epoch_next[31:0]`` and the carry-selected increment of [47:32]) and the
load mux, with 0.35 ns of adverse clock skew.

3 APB crossing
==============

The APB unit has an APB side on ``apb_clk`` and a core side on ``core_clk``.
An access is taken in its access phase. The APB side stores the address,
direction and write data in holding registers and toggles its request bit,
which crosses through a three-stage ``chm_toggle_sync``. The core side sees
the change, captures the holding registers, which have then been stable for
at least three core cycles, and runs the access. When the access ends, it
stores the read data and the error flag in its own holding registers and
loads its acknowledge bit with the request bit that it took, which crosses
back through a ``chm_toggle_sync``. The APB side completes the access when
the synchronized acknowledge equals its request bit, and registers
``apb_prdata``, ``apb_pslverr`` and ``apb_pready`` from the core side's
holding registers. Every data bit of the crossing is therefore stable for
at least one cycle of the receiving clock before it is sampled, and only
the two toggles are synchronized. The holding registers of both sides take
no reset, because the toggles qualify them.

Each side is reset by its own domain only. It learns of the other domain's
reset from a link flag on its own clock, built on a ``chm_live_sync`` whose
first stage is cleared by the other domain's synchronized reset and whose
two further stages are reset by its own. The table below gives the two
flags and what each side does while its flag is low.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Side
     - Link flag
     - While the flag is low
   * - APB side
     - core-up flag: ``u_core_up_apb``, reset to ones, and one delay
       register. It falls at the second or third ``apb_clk`` edge after
       ``core_rst_n`` is asserted and rises at the fourth or fifth after
       its release.
     - An access is refused with ``apb_pslverr``, an access under way is
       completed with ``apb_pslverr``, and the request toggle is cleared.
   * - core side
     - APB-up flag: ``u_apb_up_core``, two delay registers and a settle
       count of 31 edges from the core reset. It falls at the second or
       third ``core_clk`` edge after ``apb_rst_n`` is asserted and rises at
       the fifth or sixth after its release. After a core reset it rises
       at the 31st edge after the release.
     - No request starts, ``req_seen`` follows the synchronized request
       toggle, and the acknowledge toggle is cleared.

After a reset of either domain both toggles therefore return to 0. The APB
side also takes no request for 31 ``apb_clk`` cycles after its flag rises,
or after its own reset. An access phase that falls in that time waits with
``apb_pready`` low. Three rules keep a cleared toggle from being read as a
request or an acknowledge, and the cycle counts below show each one for
the clocks of the Malinau-CHM Specification, Section 2.2.

1. A flag falls no later than the change that the far reset causes in the
   toggle that it guards. The flag's first stage and that toggle are
   cleared by the same reset, and the flag needs two or three edges of its
   own clock to fall, while the toggle's change needs three or four to
   leave its synchronizer.
2. The APB-up flag rises only after the cleared request toggle has settled
   in ``req_seen``. After an APB reset the toggle is cleared at the
   assertion, leaves the synchronizer by the fourth ``core_clk`` edge and
   is in ``req_seen`` at the fifth. The APB reset lasts at least one
   ``apb_clk`` cycle, longer than two core cycles, so the first core edge
   after its release is at least the third after its assertion, and the
   flag rises at the seventh edge after the assertion at the earliest.
   After a core reset the APB side clears the toggle at the edge after its
   core-up flag falls, within three ``apb_clk`` cycles (60 ns) of the
   assertion, and the cleared toggle is in ``req_seen`` four core cycles
   (34 ns) later. The release comes at least one core cycle after the
   assertion, so the settle count keeps the flag low for at least 32 core
   cycles (272 ns) from the assertion.
3. The APB side takes a request only after the APB-up flag has risen.
   After a core reset the core-up flag rises at the fourth ``apb_clk``
   edge after the core side leaves reset at the earliest, so the first
   request is taken at the 36th edge, more than 35 ``apb_clk`` cycles
   (700 ns) after the release, and it reaches ``req_sync`` two core cycles
   later still. The APB-up flag has risen 31 core cycles (263.5 ns) after
   the release. After an APB reset the first request is taken at the 32nd
   edge after the release, and the APB-up flag has risen by the sixth
   ``core_clk`` edge after it, 51 ns at most.

Rule 2 holds while three ``apb_clk`` periods and four core periods fit in
32 core periods, and rule 3 while 29 core periods fit in 35 ``apb_clk``
periods. With ``core_clk`` at 8.5 ns the crossing therefore recovers
correctly from either reset for an ``apb_clk`` period from 7 ns to 79 ns,
which includes equal clocks. The acknowledge synchronizer of the APB side
holds the cleared acknowledge toggle long before the 32nd edge after an
APB reset, so no stale acknowledge meets the first request.

The core-up flag's delay register fixes the refusal window after a core
reset. A synchronizer can take one edge more than its length when its
input changes close to an edge. The core side leaves reset at the second
or third ``core_clk`` edge after the pin rises, at most 25.5 ns later and
therefore before the third ``apb_clk`` edge. The flag rises at the fourth
or fifth ``apb_clk`` edge after that, so never earlier than the fourth
edge after the pin rises and never later than the seventh. An access is
refused when the flag is still low at the edge that samples its access
phase. An access that is not refused waits for the link and is taken at
the 36th to 39th edge after the pin rises.

An access that the core side has started runs to its end, and a write
takes effect. If the APB-up flag falls meanwhile, the acknowledge bit is
cleared while the flag is low, and after the flag rises it is loaded with
``req_seen``, which has followed the cleared request toggle, so no
acknowledge is sent. No new request starts until the running access has
ended.

The core side runs an access in a fixed sequence of states: idle, decode,
one wait state per target (code store, loop state, band control port),
done. A register access takes three core cycles from the request seen to
the acknowledge loaded. With both synchronizers and the output register an
APB register access takes about seven ``apb_clk`` cycles, and accesses to
the code store, loop state and bands take longer by the target's latency.

The address is decoded on the APB side when the holding registers load.
The region flags, the refusal, the kind of time register and a one-hot
select of the register to be read cross with the holding registers and are
captured with them, so the decode state works from registers alone and the
read data passes an AND-OR of the select. A write to OBS_LOST, and the high-half write of a
time register, reach the observables unit and the time base as registered
strobes from the APB unit. They take effect at the end of the done state,
one cycle after the decode state and in the cycle in which the acknowledge
toggles.

The core side also keeps the staged enable copies of the Malinau-CHM
Interface Specification, Section 3.5, one bit per band. A high-half write
to band word 0x180 or 0x200 waits in the band wait state for the band's
response, as a read does, while other band writes end that state when the
band's arbiter (Section 4) takes them. A response with bit 0 set to a write
of word 0x180 loads the band's copy from bit 0 of the write holding
register. A response with bit 0 set to a write of word 0x200, while the
band's copy is set, pulses the ``cfg_clear`` bit of channel
``16b + holding[3:0]`` to the tracking engine, with the commit's start
block (``holding[31:16]``) on ``cfg_clear_block``. The pulse is registered, so
it is high in the cycle after the response, which is the done state, and
the acknowledge toggles at the end of that cycle. A response with bit 0
clear changes neither the copy nor the loop state.

4 Band control arbiter
======================

Each band has its own arbiter, ``chm_ctl_arbiter``, with three requesters
in the order tracking engine, observables unit, APB unit. The arbiter is
placed at the band's pins and the requesters far along the spine, so each
requester hands its requests over to two request slots of its own at the
arbiter, a head and a spare. A requester holds ``valid`` and its fields, and
a request is handed over in a cycle in which ``valid`` and the arbiter's
``ready`` are both high. ``ready`` is the registered empty flag of the spare
slot and never depends on ``valid`` in the same cycle, so a requester can
hand over one request a cycle. A requester sees the ``ready`` of the arbiter
of the band that it addresses.

The band answers every read and every write of word 0x180 or 0x200 with
one response (Malinau-CHM Interface Specification, Section 2.1). These are
the answered requests. A slot head is eligible when the band's registered
``ctl_req_ready`` is high and, for an answered request, when fewer than
eight answered requests are outstanding. The grant rotates: the requester
after the last granted one is tried first.
The granted request is registered and leaves the top in the next cycle,
two cycles after its hand-over at the earliest. The band therefore sees at
most one request after it has lowered ``ctl_req_ready``, within the three
that it accepts.

Every granted answered request pushes its requester's number into an
eight-entry queue. The band's response is registered at the top's input
together with the requester at the head of the queue, which it pops. Each requester's responses from the
four arbiters are merged and registered once more beside the requester, so
a response reaches its requester two cycles after the band drives it. The
tracking engine, the observables unit and the APB unit each keep answered
requests outstanding on at most one band at a time, so the top merges each
requester's responses without ordering them.

5 Observables unit
==================

The observables unit keeps one pending bit for each of the 128 sources
(band, channel, kind), a record sequencer, a buffer of 16 entries and the
output register. An entry holds two stream words, or the header alone, and
the buffer is written at most one entry a cycle. Each entry has its own
clock gate (``chm_clock_gate``), so the entries need no hold multiplexer.
A dump record takes 10 entries and an epoch record 6.

The sequencer visits one source a cycle. At a pending source it waits
until the buffer has room for the whole record, then clears the pending
bit, writes the header entry, for an epoch the time entry, and issues the
record's reads to the band's arbiter one a cycle as its request slots take
them. The read request and its address come from registers, which are
loaded when the record starts, so the first request is offered in the
next cycle, while the header and time entries are written. Each response
is written as one entry. The cycle after the last response is the record's
close cycle, in which the record is either committed or discarded. The
output register takes words only from committed entries, so a record
leaves the top only whole. Each entry is written from a register in the
cycle after it is pushed, and the commit takes effect in the cycle after
the close cycle, because one push reaches all 16 entries.

The lost count follows the rules of the interface specification, Section
4.3. An event of a pending source counts one record lost in the cycle of
the event. A record being read is marked in two ways:

- by an event of its own source in any cycle from the cycle in which the
  record starts to its close cycle, and
- for a dump, by a response whose bits [63:48] differ from those of the
  first response. The first response's block number is kept in a register
  and every later response is compared with it as it arrives.

In the close cycle a marked record is discarded. The write pointer returns
to the last commit, one record is counted lost, and the sequencer stays at
the source. The discard leaves the pending bit as the events have set it,
so the source is pending again only if the newer event has arrived. The
losses of a cycle are summed into a registered increment, which is added
to OBS_LOST in the next cycle, so the count shows a loss two cycles after
the event register or the close cycle that causes it. A write to OBS_LOST
clears the registered increment with the count.

The close cycle is what lets the event mark every record that meets a
rewrite. The table below gives, in cycles of the drain window that
rewrites the words (Band Engine Specification, Sections 4.2 and 10), the
earliest cycle at which each step can reach the unit. A response reaches
the unit two cycles after the band drives it (Section 4), and an event one
cycle after, through the top's event register.

.. list-table::
   :header-rows: 1

   * - Step
     - Dump record
     - Epoch record
   * - newer words written, port cycles
     - 5 to 29
     - 31 to 34
   * - read of a newer last word executes
     - 30
     - 34
   * - its response at the unit
     - 36
     - 40
   * - close cycle of a record with words of both
     - 37
     - 41
   * - event at the unit
     - 37
     - 37
   * - close cycle of a record read wholly from newer words
     - 44
     - 44

The only free port cycle between the first and the last rewrite of a
drain is cycle 28 of a dump, and the reads after it execute from cycle 30
on, after the last rewrite. Once a record has read a newer word, every
later word it reads is newer too, so a record with words of both has read
its last word from the newer dump or latch. Such a record closes no
earlier than its event arrives and is discarded by the event alone. This
covers two dumps with the same block number too, as after a restart of
the ring, which restarts the block count. The block check does
not depend on these latencies and marks a dump record that mixes two
blocks whatever the delay of the event. A record read wholly from the
newer words closes seven cycles after its event, so it is discarded as
well, and the newer record is read again and sent once. Epoch words carry
no block number. Words 1 and 2 have no spare bits (Engine Datapath
Specification, Section 1.8), and none is needed, because a mixed epoch
record closes four cycles after its event.

The output register loads a word when it is empty or ``obs_tready`` is high.
``obs_tready`` therefore drives only the load enable of the output register
and the buffer's read pointer, which keeps its input path within the 4.7 ns
budget. ``obs_tvalid``, ``obs_tdata`` and ``obs_tlast`` come straight from
the output register.
