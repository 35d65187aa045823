=========================================
Malinau-CHM Tracking Engine Specification
=========================================

The tracking engine ``chm_tracking`` closes the carrier, code and subcarrier
loops of all 64 channels. It is placed once in ``chm_top``. When a band
reports a dump, the engine reads that channel's nine dumped sums through the
band's control port, forms a composite double-estimator discriminator, runs
three proportional-integral loop filters whose state it keeps in one 256x64
SRAM, and writes the new rates back to the band as an armed rate update.

1 Ports
=======

The engine runs on ``core_clk``, and every output is driven from a register.
The table below lists the ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and its synchronized active-low reset
   * - ``dump_valid``
     - in
     - 4
     - bit *b* is high for one cycle when band *b* reports a dump
       (``evt_valid`` and ``evt_dump``)
   * - ``dump_channel``
     - in
     - 16
     - channel of band *b*'s dump at bits [4b+3:4b] (``evt_channel``)
   * - ``ctl_req_valid``
     - out
     - 1
     - control request towards the arbiter of band ``ctl_req_band``
   * - ``ctl_req_ready``
     - in
     - 1
     - the arbiter takes the request in this cycle
   * - ``ctl_req_band``
     - out
     - 2
     - band addressed by the request
   * - ``ctl_req_write``, ``ctl_req_addr``, ``ctl_req_wdata``
     - out
     - 1, 12, 64
     - request fields as on the band's control port
   * - ``ctl_rsp_valid``, ``ctl_rsp_data``
     - in
     - 1, 64
     - response to one of the engine's reads
   * - ``cfg_gain``
     - in
     - 128
     - loop gains of band *b* at bits [32b+31:32b] (Section 1.3)
   * - ``cfg_mode``
     - in
     - 128
     - discriminator modes of band *b* at bits [32b+31:32b] (Section 1.3)
   * - ``cfg_hold``
     - in
     - 64
     - hold bit of channel 16b+c at bit 16b+c, a level
   * - ``cfg_clear``
     - in
     - 64
     - bit 16b+c pulses for one cycle when band *b* accepts a commit of
       channel 16b+c with ``enable`` set
   * - ``cfg_clear_block``
     - in
     - 16
     - start block *b* of that commit, valid with the ``cfg_clear`` pulse
   * - ``smp_gap``
     - in
     - 1
     - pulse, the sample stream stopped and the ring restarts (Section 6)
   * - ``loop_req_valid``
     - in
     - 1
     - loop-state access from the APB unit
   * - ``loop_req_ready``
     - out
     - 1
     - the engine takes the access in this cycle
   * - ``loop_req_write``, ``loop_req_addr``, ``loop_req_wdata``
     - in
     - 1, 8, 64
     - access type, loop-state word address and write data
   * - ``loop_rsp_valid``
     - out
     - 1
     - one pulse for every access taken
   * - ``loop_rsp_refused``
     - out
     - 1
     - with ``loop_rsp_valid``, the write was refused and changed nothing
   * - ``loop_rsp_data``
     - out
     - 64
     - with ``loop_rsp_valid``, the word read
   * - ``stat_overrun``
     - out
     - 1
     - pulse, a dump arrived for a channel whose previous dump was still
       waiting
   * - ``stat_dropped``
     - out
     - 1
     - pulse, an update was abandoned (Section 6)

1.1 Control requests
--------------------

A request is transferred in a cycle in which ``ctl_req_valid`` and
``ctl_req_ready`` are both high. The engine holds a request and its fields
unchanged until it is transferred, and never makes ``ctl_req_valid`` depend
on ``ctl_req_ready``. The arbiter of band ``ctl_req_band`` takes the request
into its request slots, whose ``ready`` is a register, and forwards it to the
band's control port as it is.

The engine reads only dumped sums (words 0x090 to 0x11F) and writes only rate
updates (words 0x210 to 0x22F). The arbiter returns the band's response to
each of the engine's reads on ``ctl_rsp_valid`` and ``ctl_rsp_data``, in the
order of the reads, at any latency. The engine issues no read to a band while
a read to another band is unanswered, so the arbiter needs no ordering across
bands. Writes return nothing. The engine accepts a response in every cycle.

1.2 Loop-state SRAM and APB
---------------------------

The loop state of channel 16b+c is held in words 4(16b+c) to 4(16b+c)+3 of
the engine's 256x64 SRAM, laid out as in Section 4. The APB unit reaches the
SRAM through the ``loop_`` port with 64-bit accesses; it assembles and splits
the 32-bit APB halves itself. An access is taken in a cycle in which
``loop_req_valid`` and ``loop_req_ready`` are both high. The engine lowers
``loop_req_ready`` while the SRAM is needed by an update or a clear, and
from the cycle after an access is taken until the cycle after its response.
Exactly one ``loop_rsp_valid`` pulse follows each taken access, three cycles
after it. With a write, ``loop_rsp_data`` has no defined value.

A read is always performed, whether or not the channel is held. A write is
performed only if the channel's hold bit is high in the cycle in which the
write is taken. Otherwise the write is refused: the SRAM is unchanged and
``loop_rsp_refused`` is high with ``loop_rsp_valid``. The APB unit is
expected to complete a refused write with PSLVERR.

A high ``cfg_clear`` bit schedules the four words of that channel to be
written with zero, and records ``cfg_clear_block`` as the channel's start
block (Section 6). Clears take the SRAM ahead of updates and APB accesses,
and no APB access is taken while a clear is waiting, so an APB access made
after the enable that caused a clear always sees the cleared state.

1.3 Configuration registers
---------------------------

The APB unit provides two 32-bit registers per band, both read/write, reset
to zero, and passed to the engine as levels. Bits not listed are not used by
the engine. The table below gives ``cfg_gain``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [4:0]
     - ``KP_CARRIER``
     - carrier loop proportional shift
   * - [9:5]
     - ``KI_CARRIER``
     - carrier loop integral shift
   * - [14:10]
     - ``KP_CODE``
     - code loop proportional shift
   * - [19:15]
     - ``KI_CODE``
     - code loop integral shift
   * - [24:20]
     - ``KP_SUB``
     - subcarrier loop proportional shift
   * - [29:25]
     - ``KI_SUB``
     - subcarrier loop integral shift

The table below gives ``cfg_mode``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [0]
     - ``PILOT``
     - carrier discriminator: 0 Costas, 1 pilot
   * - [1]
     - ``SHAPE``
     - correct the delay error with the shaped taps (Section 2.4)
   * - [2]
     - ``DOUBLE``
     - BOC double estimator: the subcarrier taps are the delay discriminator
       of a BOC channel
   * - [7:3]
     - ``AMBIGUITY``
     - threshold of the ambiguity flag, as a power of two
   * - [11:8]
     - ``SIDE_COUNT``
     - side-peak count that triggers a correction, 0 disables
   * - [16:12]
     - ``BUMP``
     - size of the side-peak correction, as a power of two

The hold bits are one 64-bit register pair and are not cleared by an enable.
``cfg_clear`` is not a register. The APB unit pulses bit 16b+c, with the
commit word's start block on ``cfg_clear_block``, once for every commit of
channel *c* that band *b* accepts while the band's staged ``enable`` is
set, whether the channel was enabled before or not, and does
so before the APB access of the commit completes (Malinau-CHM Interface
Specification, Section 3.5). A commit that the band refuses pulses no bit
and leaves every channel's loop state as it was.

2 Discriminators
================

An update of channel 16b+c starts from the nine dumped sums of that channel,
read from band *b* at words ``0x090 + 9c + t`` in tap order (t = 0 for P to
t = 8 for VL). Each word gives a signed 24-bit in-phase sum *I_t* (bits
[23:0]), a signed 24-bit quadrature sum *Q_t* (bits [47:24]) and a block
number *K_t* (bits [63:48]). The update carries the block number *k* = *K_0*.
If any *K_t* differs from *K_0*, the sums were overwritten during the reads
and the update is abandoned (Section 6).

All arithmetic below is on exact integers. ``>>`` is an arithmetic right
shift, which rounds towards minus infinity, and ``clamp(x, lo, hi)`` limits
*x* to the closed range [lo, hi]. *S18* denotes ``clamp(x, -2^17, 2^17-1)``.

2.1 Scaling
-----------

The taps are scaled by one shift *s* taken from the prompt tap, so that the
prompt fits in 16 bits and the other taps keep four times the prompt's
amplitude in 18 bits.

.. code-block:: none

   m    = (I_0 xor (I_0 >> 23)) or (Q_0 xor (Q_0 >> 23))      23-bit
   e    = number of significant bits of m (0 when m = 0)
   s    = max(e - 15, 0)
   i_t  = S18(I_t >> s)                                       t = 0 to 8
   q_t  = S18(Q_t >> s)

For the prompt this gives -2^15 <= i_0, q_0 < 2^15.

2.2 Correlation powers and products
-----------------------------------

Every product below is formed by the engine's one 18x18 multiplier, and every
sum is exact. The products are listed in the order in which the engine forms
them.

.. list-table::
   :header-rows: 1

   * - Term
     - Definition
     - Meaning
   * - *W_P*
     - i_0\ :sup:`2` + q_0\ :sup:`2`
     - prompt power, 0 to 2\ :sup:`31`
   * - *N_sub*
     - (i_1\ :sup:`2` + q_1\ :sup:`2`) - (i_2\ :sup:`2` + q_2\ :sup:`2`)
     - early minus late subcarrier power
   * - *C*
     - i_0 q_0 when ``PILOT`` = 0, q_0 A when ``PILOT`` = 1
     - carrier phase product
   * - *N_code*
     - (i_3\ :sup:`2` + q_3\ :sup:`2`) - (i_4\ :sup:`2` + q_4\ :sup:`2`)
     - early minus late code power
   * - *N_shape*
     - 6 (i_0 i_6 + q_0 q_6 - i_0 i_5 - q_0 q_5 - (*W_P* >> 6))
     - shaped-tap difference projected on the prompt, less a 64th of the
       prompt power
   * - *W_VE*
     - i_7\ :sup:`2` + q_7\ :sup:`2`
     - very-early power
   * - *W_VL*
     - i_8\ :sup:`2` + q_8\ :sup:`2`
     - very-late power

The pilot amplitude is A = max(\|i_0\|, \|q_0\|) + (min(\|i_0\|, \|q_0\|) >> 1).
The shaped difference is projected on the prompt. The prompt's noise
reaches the shaped taps with the opposite sign only where SA lies past the
end of its segment, which is 1/64 of the samples for *w*\ :sub:`s` of 64
or more. There it adds to *N_shape* what the noise power in *W_P* >> 6
takes away, so noise adds no mean to *N_shape*.

2.3 Normalization
-----------------

The four discriminators are normalized by the power of two at or below the
prompt power, so no divider is needed. The normalized value of a term *N* is

.. code-block:: none

   n     = floor(log2(W_P)), or 0 when W_P = 0
   D(N)  = S18((N * 2^15) >> n)

A discriminator of 2\ :sup:`15` therefore stands for between one half and one
times the prompt power. The discriminators are

.. code-block:: none

   D_car   = D(C)
   D_sub   = D(N_sub)
   D_code  = D(N_code)
   D_shape = D(N_shape)

D_car, D_sub and D_code are positive when the replica lags the signal, so a
positive error always raises the rate of its loop. D_shape measures the lag
of the replica behind the signal's transitions (Section 2.4).

2.4 Composite errors
--------------------

The subcarrier taps measure the delay finely, but only within half a
subcarrier cycle, because a half-cycle offset negates every tap and leaves
every discriminator unchanged. The code taps measure it coarsely and without
ambiguity. The code loop is therefore always steered by the code taps, and
the band keeps the subcarrier within a quarter cycle of the code fraction
(Engine Datapath Specification, Section 1.5), so the code delay resolves
the half cycle. ``SHAPE`` corrects the delay discriminator *D_d* of the
channel: *D_sub* for a BOC channel in a band with ``DOUBLE`` set and
*D_code* for a BPSK channel. A BOC channel in a band with ``DOUBLE`` clear
is not corrected, because its windows lie on the subcarrier's half cycles
and its code taps' transitions are not those. A channel is taken as BPSK (*bpsk*) when its early and
late subcarrier taps equal its prompt (i_1 = i_2 = i_0 and q_1 = q_2 =
q_0). They are always equal when ``sub_enable`` is clear. With a nonzero
``sub_spacing``, which a BOC channel needs, they are equal only by chance
in sums of noise alone. The three loop errors are formed as follows, with
the fields of ``cfg_mode``.

.. code-block:: none

   e_fine    = S18((D_sub >> 3) + D_shape)     when SHAPE = 1, DOUBLE = 1 and not bpsk
             = D_sub                           otherwise
   e_car     = D_car
   e_code    = S18((D_code >> 3) + D_shape)    when SHAPE = 1 and bpsk
             = D_code                          otherwise
   e_sub     = S18(e_fine + bump)              (Section 2.5)
   ambiguous = (D_code >= 2^AMBIGUITY) or (D_code < -2^AMBIGUITY)

The flag *ambiguous* only marks an update whose coarse error is large, in
the loop state (Section 4). With ``DOUBLE`` set, the subcarrier phase of
epoch word 1 (Engine Datapath Specification, Section 1.8) gives the delay
of a BOC channel within the chip, and the code phase of word 0 gives the
chip. With chip index *n*, code fraction *f* and subcarrier phase *φ*, all
in chips, the delay is *n* + *f* + (((*φ* - *f* + 1/2) mod 1) - 1/2). The
delay of a BPSK channel, and of every channel with ``DOUBLE`` clear, is
that of word 0. The mode is one for the band's 16 channels, so a band that
carries a BOC channel sets ``DOUBLE``.

Let the replica lag the signal by *ε* (positive when the replica is late,
in chips for BPSK and subcarrier cycles for BOC) and let an echo follow the
signal with amplitude *b* relative to it and delay *τ*. The shaped windows
correlate the end of every segment with the next segment's value, negated
(Engine Datapath Specification, Section 1.6), so on average they see only
the transition into that value and its echoes. While the signal's
transition lies inside SA, for -1/64 < *ε* < *w*\ :sub:`s` - 1/64, SB - SA
is 2 *A* (*ε* + 1/64) per segment whose end has a transition, with *A* the
signal's amplitude in the prompt's units. A balanced code has a transition
at half of its segment ends, so that *N_shape* is about 6 *P* *A*
(*ε* + 1/64) - 6 *P*\ :sup:`2`/64 summed over the integration. The
prompt *P* is *A* (1 + *b* *R*\ (*τ*)), where *R* is the correlation of
the echo with the prompt replica relative to that of the signal, so
*D_shape* is zero at *ε* = *b* *R*\ (*τ*)/64 and its slope is about
6 · 2\ :sup:`15` per chip or cycle.

* An echo whose transition reaches SA only after the window's end, later
  than 1/64 + *ε* after the replica's transition, moves the zero of
  *D_shape* only through the prompt, by *b* *R*\ (*τ*)/64, in phase and
  in antiphase alike, while the lock stays within the linear part of
  *D_shape*. The eighth of *D_d* adds
  the lag at which *D_d* alone would settle, weighted by its share of the
  total slope. *D_code* has a slope of about 3.6 · 2\ :sup:`15` per chip
  for ``code_spacing`` 512 and *D_sub* about 7.5 · 2\ :sup:`15` per cycle
  near the lock for ``sub_spacing`` 512, so that share is about 0.07
  (BPSK) or 0.14 (BOC).
* An echo that arrives within 1/64 + *ε* of the signal's transition is
  seen like the signal's own and biases the lock about as much as without
  ``SHAPE``.
* The transitions before a segment's end, of the signal and of every
  echo, add no mean, so an echo that the delay taps do not see does not
  move the lock at any delay. A code whose fraction of chip boundaries
  with a transition is *ρ* (for BOC, without one) moves the zero by
  (1/(2 *ρ*) - 1)/64, which is 0.0006 chip for the 492 transitions in
  1,023 chips of the code of the ``lock`` run's BPSK cases.

Beyond 1/64 ahead of the signal, *D_shape* is -6/64 · 2\ :sup:`15`
whatever the lag, so the shaped term pulls the replica back at a fixed
rate and *D_d*/8 adds its slope. Beyond 2 *w*\ :sub:`s` - 1/64 behind,
*D_shape* is the same -6/64 · 2\ :sup:`15`, and *D_d*/8 restores the
lock only where it exceeds that. The correction rests on conditions that
the loop itself does not check:

* The reach and the prompt term assume a transition that is sharp at the
  sampling. A front end whose step response rises over 0.1 chip moves
  the lock without an echo 0.008 chip ahead, and over 0.2 chip 0.031
  chip ahead, and the reduction of echo bias shrinks accordingly.
* An echo in antiphase with *b* below about -0.65 (BOC) can hold the lock
  more than 1/64 ahead, where *D_d*/8 outweighs the fixed pull, and then
  keeps up to 0.96 of its bias.
* A BPSK channel pulls in from up to 0.98 chip behind the signal. With
  *w*\ :sub:`s` 1536 it pulls in from 0.5 chip ahead but not from 0.7.
  Without ``SHAPE`` it pulls in from 1.2 chip on either side.
* Every channel of a band with ``SHAPE`` set needs *w*\ :sub:`s` inside
  the range below. A width of 64 or less leaves the prompt term alone
  and holds the lock 0.18 chip (BPSK) or 0.07 cycle (BOC) behind.
* Noise adds no mean for BPSK, and for BOC only while the code stays
  within 1/64 cycle of the subcarrier. With the code 0.1 cycle ahead and
  a signal near 34 dB-Hz the lock moves 0.023 cycle behind.
* Loop jitter beyond 1/64 ahead meets only *D_d*/8 and the fixed pull,
  so a jitter of 0.03 chip moves the mean lock about 0.007 chip ahead,
  and at equal loop gains ``SHAPE`` about doubles the jitter. The gains
  must keep the jitter well below 1/64.
* The samples that fall past the segment end must spread over the
  positions of an integration. A code rate that is a simple fraction of
  the sample rate (20 samples a chip) makes the lock depend on the
  sampling phase, from -0.013 to +0.031 chip.

The figures of this list come from the correlator model of the design
review record (findings F1 to F7 and F9).

The range keeps both windows inside their segment, and the shaped slope
across every lag from 1/64 ahead to 0.23 chip (BPSK) or 0.10 cycle (BOC)
behind.

.. list-table::
   :header-rows: 1

   * - Setting
     - Range
   * - *w*\ :sub:`s`, BOC
     - 512 to 682
   * - *w*\ :sub:`s`, BPSK
     - 1024 to 1536

2.5 Side-peak detection
-----------------------

A side-peak hit is recorded when W_VE > W_P or W_VL > W_P. Each channel keeps
a 4-bit side-peak count *h* in its loop state, updated by every update as
follows.

.. code-block:: none

   h'      = min(h + 1, 15)   after a hit
           = max(h - 1, 0)    otherwise
   trigger = SIDE_COUNT != 0 and h' >= SIDE_COUNT
   h_new   = 0                when trigger
           = h'               otherwise
   bump    = 0                                when not trigger
           = +2^min(BUMP, 17)                 when trigger and W_VE > W_VL
           = -2^min(BUMP, 17)                 when trigger otherwise
   e_sub   = S18(e_fine + bump)

The count written back is *h_new*. A trigger therefore restarts it at
zero, and the next trigger needs at least SIDE_COUNT further hits. A
trigger also sets the channel's side-peak flag, which stays set until the
loop state is cleared or written by APB.

3 Loop filters
==============

The carrier, code and subcarrier loops are proportional-integral filters.
Each has a 48-bit integrator *J* in units of 2\ :sup:`-48` cycles (or chips)
per sample, and gains given as right shifts *kp* and *ki* (0 to 31) by the
band's ``cfg_gain``. With the error *e* of the loop and the limits *lo* and
*hi* of that loop:

.. code-block:: none

   E   = e * 2^16
   J'  = clamp(J + (E >> ki), lo, hi)
   R   = clamp(J' + (E >> kp), lo, hi)
   r   = R >> 16

The carrier and subcarrier integrators are signed. The code integrator is
unsigned, because the band's ``code_rate`` limit of 0x8100_0000 (Engine
Datapath Specification, Section 1.2) lies above 2\ :sup:`31`. The table
below gives the limits.

.. list-table::
   :header-rows: 1

   * - Loop
     - *J* and *R*
     - *lo*
     - *hi*
   * - carrier
     - signed 48-bit
     - -2\ :sup:`47`
     - 2\ :sup:`47` - 1
   * - code
     - unsigned 48-bit
     - 0
     - 0x8100_0000 x 2\ :sup:`16` = 0x8100_0000_0000
   * - subcarrier
     - signed 48-bit
     - -2\ :sup:`47`
     - 2\ :sup:`47` - 1

The sums are formed wide enough that nothing wraps before the clamp. The
code integrator is read as a value from 0 to 2\ :sup:`48` - 1, so a value
above *hi* written through APB is clamped to *hi* by the next update.

*J'* is written back, and the rates sent to the band are:

.. list-table::
   :header-rows: 1

   * - Rate
     - Value
     - Field width
   * - carrier
     - r of the carrier loop
     - 32, signed
   * - code
     - r of the code loop
     - 32, unsigned
   * - subcarrier
     - max(r, 0) of the subcarrier loop
     - 32, unsigned

Because *R* of the code loop lies between 0 and 0x8100_0000_0000, the code
rate sent is at most 0x8100_0000 without a further clamp.

The integrators hold rates rather than corrections, so a channel must be
given its starting rates through its loop state before its first update
(Section 5.5).

4 Loop state
============

Each channel has four 64-bit words in the loop-state SRAM, at address
4(16b+c) + w. The table below gives their fields. The last errors are
written for observation only and are not read back by the engine.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [47:0]
     - carrier integrator *J*, signed
   * - 0
     - [63:48]
     - last carrier error, e_car >> 2
   * - 1
     - [47:0]
     - code integrator *J*, unsigned
   * - 1
     - [63:48]
     - last code error, e_code >> 2
   * - 2
     - [47:0]
     - subcarrier integrator *J*, signed
   * - 2
     - [63:48]
     - last subcarrier error, e_sub >> 2
   * - 3
     - [15:0]
     - block number *k* of the last update
   * - 3
     - [31:16]
     - count of updates, modulo 2\ :sup:`16`
   * - 3
     - [35:32]
     - side-peak count *h*
   * - 3
     - [36]
     - side-peak flag
   * - 3
     - [37]
     - last update was ambiguous
   * - 3
     - [38]
     - at least one update since the last clear
   * - 3
     - [63:39]
     - zero

An update writes all four words. Word 3 receives *k*, the count plus one,
*h_new* (Section 2.5), the flag ORed with *trigger*, *ambiguous* and a one
in bit 38, with zeros elsewhere. The engine reads bits [36:0] and bit 38
of word 3 and bits [47:0] of the other words, and uses every bit that APB
writes in those fields.

5 Update sequence
=================

5.1 Dumps
---------

A dump notification sets the channel's pending bit, and a ``cfg_clear``
pulse clears it. A notification that finds the bit already set, in a cycle
in which the channel is neither taken nor cleared, pulses ``stat_overrun``,
and the two dumps are served by one update from the sums read later.

The engine visits the pending bits in a fixed rotation (channel 0 to 63 and
round again), one channel a cycle, and stops at a pending channel until it
has room for another update. A visited channel whose hold bit is high loses
its pending bit and gets no update. Otherwise the channel is taken, its
pending bit is cleared, and the nine reads are issued. A dump that arrives
while its channel is being taken leaves the bit set, and the second update
it causes is abandoned as a duplicate if the sums have not changed.

5.2 Commit and rate writes
--------------------------

The loop-state read, the filter and the write-back of one update hold the
SRAM for ten consecutive cycles, during which no clear and no APB access
reaches the SRAM. Each word is read once and written once, and word 3 is
written last, so the block number and update count change only after the
three integrators. The port schedule of one sequence is given in the table
below, from the first cycle in which the SRAM performs its access.

.. list-table::
   :header-rows: 1

   * - Cycle
     - SRAM access
     - Use
   * - 1
     - read word 3
     - block number, count and side-peak state for the decision
   * - 2
     - read word 0
     - carrier integrator
   * - 3
     - read word 1
     - code integrator
   * - 4
     - read word 2
     - subcarrier integrator, not read by an abandoned update
   * - 5, 6
     - none
     - the carrier integrator is formed
   * - 7
     - write word 0
     - carrier integrator and error
   * - 8
     - write word 1
     - code integrator and error
   * - 9
     - write word 2
     - subcarrier integrator and error
   * - 10
     - write word 3
     - block number, count, side-peak state and flags (Section 4)

The update is decided as the access of cycle 4 is issued, when word 3 has
been read and before any write: it is abandoned there if any of the
conditions of Section 6 holds, and otherwise it commits. An abandoned update
makes no access in cycle 4 and releases the SRAM after it. Only a committed
update writes the loop state and sends rates, so the updates of one channel
are applied in the order of their dumps and each starts from the state that
the previous one wrote. The filter forms the subcarrier rate one cycle after
cycle 10, without the SRAM, which is free again by then.

A committed update sends two control writes to band *b*, in this order and
with no other write of the engine between them:

.. list-table::
   :header-rows: 1

   * - Word address
     - Bits
     - Contents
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
     - dump block number *k*, bits [63:48] zero

The band arms the update on the second write and applies it at the channel's
pass over block k + 3 (``UPDATE_DELAY``).

5.3 Throughput
--------------

The sums are scaled (Section 2.1) as they arrive. The multiplier forms the
19 products of an update on consecutive cycles, and one cycle passes between
two channels, so the first products of two channels are at least 20 cycles
apart. A channel's first product also waits until the filter has released
the channel two places ahead of it. That channel's result reaches the filter
10 cycles after its last product, and the filter holds it for 15 cycles: the
cycle in which it is seen, the preparation and grant cycles, the ten cycles
of Section 5.2 and the two rate writes. A channel's first and last
products are 18 cycles apart, so two updates take at least 18 + 25 = 43
cycles, which is 21.5 cycles an update when no read is late. The reads of
the next channel are issued while the current one is multiplied, and the
filter of the previous one runs alongside. A read to a band other than the
last one waits until every earlier read is answered.

The table below gives the stages of a read from the engine's request
register to its response at the engine, without contention.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - arbiter request slot and request register, to the band's pins
     - 2
   * - band pin register and control queue, to the head of the queue
     - 2
   * - execution to the response (Band Engine Specification, Section 11)
     - 4
   * - arbiter response register and the top's response register
     - 2
   * - total
     - 10

A read for a tap is loaded into the request register in the cycle after
the current channel releases that tap's slot, and its response is in the
slot two cycles after it reaches the engine, 13 cycles after the release.
The next channel uses the slot 19 cycles after the release, so a read can
be 5 cycles late (8 in every other update) before it delays the
multiplier.

A read of the sums waits at the head of the band's queue for a port cycle
that the sequencer leaves free (Band Engine Specification, Section 4.2). A
drain with a boundary holds the port in cycles 1, 4 to 27, 29 and 30 of its
window, and a latched epoch adds 31 to 34. An armed update read takes 47
and 48, and a commit copy 52 to 60. The observables unit reads nine words
of every dump from the same band, and the arbiter grants it every other
request while both wait, so up to nine of its reads and one APB access can
fall among the engine's nine. In the worst case the 19 requests reach the
head in cycle 3 and use port cycles 28, 35, 36 to 46, 49 to 51 and 61 to
63, so the engine's last read uses port cycle 63 instead of 12. It is 51
cycles late, 46 beyond the slack, and that update takes up to 23 + 46 = 69
cycles. In a round the port leaves at least 1,225 - 546 = 679 cycles to
the control port (16 drains with a boundary and an epoch, 15 armed update
reads and one commit load and copy), while the engine needs 16 x 11 (nine
reads and two port cycles for the second rate write) and the observables
unit 16 x 13. The holds therefore come from where single updates fall in
a window, not from a lasting shortage of port cycles.

A dump of block *k* is reported in cycle 36 of the drain of the channel's
pass over block *k* (Band Engine Specification, Section 10), and its update
must be executed by cycle 35 of the channel's prefetch window in the round
over block *k+3* (Band Engine Specification, Section 7.3). For slot *c*
this leaves R(k+3) + 68c + 35 - (R(k) + 68(c+2) + 36) = R(k+3) - R(k) - 137
cycles, with *R(k)* as in Section 5.5. That is 4,413 - 137 = 4,276 cycles
when rounds wait for their blocks and 3 x 1,225 - 137 = 3,538 cycles with
back-to-back rounds. An update carries the block number of the sums that
it read, and a drain rewrites them in cycle 5 of the channel's next drain,
so the reads end at most 68(c+2) + 5 cycles after R(k+1). At least
R(k+3) - R(k+1) - 106 cycles, 2,344 or more, then remain for the filter and
the two rate writes, so an update is never late, even when the engine falls
behind.

With all 64 channels dumping in every block the engine does not keep up.
This is reachable: at an ``int_length`` of 130 and a code rate of
0x8100_0000 a pass moves 129 chips, so every channel dumps in 129 of 130
blocks. The 64 updates need at least 64 x 21.5 = 1,376 of the 1,471.4
cycles of a block when no read is late, and every update whose reads meet a
boundary drain of its band takes longer. A testbench run of the workload
with every channel at 0.504 chip a sample and an ``int_length`` of 130
measured 29.8 cycles an update over eight blocks, and 2,146 cycles for the
slowest 63 consecutive updates (34.1 cycles an update). Responses arrived
10 to 50 cycles after their reads left the engine (13.3 on average). The
backlog grows until dumps find their channel's pending bit still set. Each
such dump pulses ``stat_overrun`` and is merged with the waiting one into
one update from the later sums (Section 5.1), so at most 64 updates wait
and every pending channel is visited within one rotation. In that run the
engine made about 49 updates a block, 12 dumps a block were merged and
counted as overruns, and the longest wait from a notification to the first
read of its sums was 2,101 cycles.

The loop-state SRAM is not the limit. Sequences start at least 20 cycles
apart, because the multiplier sets the pace, and each holds the SRAM for 10
cycles (Section 5.2), so updates take at most half of its cycles and at
least 10 free cycles lie between two sequences. The rest is left for clears
(four cycles a channel, 256 for all 64) and APB accesses.

5.4 Configuration timing
------------------------

``PILOT`` is sampled from the band's ``cfg_mode`` when the engine forms
the channel's first product, the other fields of ``cfg_mode`` and all of
``cfg_gain`` when the update's filter starts, and ``cfg_hold`` when a pending channel is visited
and again at the decision. Software should change a band's configuration
while none of its channels is enabled, or accept that an update in flight
uses either value.

5.5 Starting a channel
----------------------

A channel is started, or given a new signal, by a commit with ``enable``
set, and the commit clears its loop state, so its integrators hold zero.
Software follows the same order for a first start and for a reassignment
of a channel that is still tracking:

1. Set the channel's hold bit, and clear the band's commit-done, restart
   and commit-error flags (band status bits 1, 3 and 4).
2. Write the staging record with ``enable`` set and the commit word with
   start block *b*. If the band refuses the commit (band status, commit
   error flag), clear the flag and write the commit again.
3. Write the starting rates (times 2\ :sup:`16`) into the three
   integrators through APB.
4. Wait until the band status shows commit done (bit 1) with commit
   pending (bit 0) low, and a round block (bits [31:16]) of *b* + 2 or
   later. If the commit-error or restart flag is set instead, the commit
   was dropped or cleared after it had cleared the loop state (Band
   Control Space, Section 1.4), so clear the flags and repeat steps 2 and
   3 with a new start block.
5. Release the hold bit.

Until the load at block *b* the channel still tracks its previous signal,
if any, and the dumps of that signal (of block *b* - 1 or earlier) must not
reach the new loop state. The engine abandons the update of every such
dump, because its block is earlier than the start block that the commit
gave the channel (Section 6). This holds wherever the dump falls, before
or after the release of the hold, so the order of the steps does not rest
on how fast the engine handles its dumps. An update of the previous signal
that was sent before the commit is discarded by the band, because its
dump block is earlier than *b* (Band Engine Specification, Section 7.3).
Dumps of the new signal that the engine visits before the release are
discarded by the hold, so the first update is made from the first dump of
block *b* or later that it visits after the release.

Step 4 waits for the load, because only a commit that is seen done has
cleared the loop state for good. It also waits for round block *b* + 2,
by which the hold has in practice discarded the last dump of the previous
signal, but the start-block check does not need that wait. With *R(k)* the
first cycle of the band's round over block *k* (Band Engine Specification,
Section 3.1), the last dump of the previous signal is reported at most at
R(b-1) + 1,192 (slot 15), and round block *b* + 2 is shown from R(b-1) +
3,675 with back-to-back rounds, 2,483 cycles later. The slowest 63
consecutive updates measured with every channel dumping in every block
took 2,146 cycles, which with three cycles of notification and decision
leaves 334 cycles. The testbench releases the hold in the first status
read that shows round block *b* + 2, checks that this is at least 2,149
cycles after the last dump record of the previous signal, and checks in a
separate case that a hold released right after the starting rates are
written leaves the loop state as written until the first dump of the new
signal.

6 Abandoned updates
===================

An update is abandoned at its decision cycle, and ``stat_dropped`` pulses
once, when any of the following holds. An abandoned update writes neither
the loop state nor the band.

.. list-table::
   :header-rows: 1

   * - Condition
     - Reason
   * - a dumped word carried a block number other than *K_0*
     - the sums changed during the reads
   * - the hold bit of the channel is high
     - software owns the loop state
   * - ``cfg_clear`` pulsed for the channel after it was taken and before
       the decision cycle
     - the channel was committed again
   * - word 3 bit 38 is set and bits [15:0] equal *k*
     - the dump was already applied
   * - *k* is earlier than the channel's start block, and no update of the
       channel has been committed since the commit that gave it
     - the dump belongs to the channel's previous signal

Block numbers are compared as in the bands, so *k* is earlier than *b* when
(*b* - *k*) modulo 2\ :sup:`16` lies in 1 to 32,767. The engine keeps a
16-bit start block and a check flag for each channel. A ``cfg_clear`` pulse
loads the start block from ``cfg_clear_block`` and sets the flag. The flag
is cleared by the channel's first committed update, because later dumps
of the channel are never earlier, and by ``smp_gap``, because a restart of
the ring numbers the blocks afresh. A band ends its own check in the same
way, at the first update of the channel that applies and at a restart of
the ring (Band Engine Specification, Section 7.3). The comparison is
registered and made in every cycle for the staged update, so it is ready
at the decision. A channel whose hold is kept for 2\ :sup:`15` blocks or
more past its start block (about 0.41 s) has its dumps read as earlier
than the start block and abandoned until the count wraps, so the hold must
be released before then.

7 Resets and SRAM sharing
=========================

``core_rst_n`` clears every register of the engine: the pending and clear
bits, the start blocks and their check flags, the reads and updates in flight, and ``loop_req_ready``, which is low
during the reset and in the first cycle after it. The bands and the control-port arbiters are reset
by the same signal, so no response or rate write of an earlier update arrives
later. A reset between the two rate writes of an update leaves the band with
no armed update for that channel. A reset during a ten-cycle SRAM sequence
can leave that channel's loop state partly written. The SRAM itself is not cleared, so after a reset
every channel's loop state is undefined until an enable clears it.

The SRAM has one port, given each cycle to one of three users in this order
of precedence: an APB access already taken, a clear or an update sequence
that has started, then a waiting clear, then a waiting update. A sequence,
once started, runs to its end. APB accesses are taken only when nothing else
is waiting. An update sequence therefore waits for at most one APB access
and the clears already pending (four cycles each).

``loop_req_ready`` is low for 11 cycles from the cycle after an update's
preparation cycle (5 for an abandoned update), and while a clear is
pending or running. The filter takes the next update only after the
current one has sent its rate writes, so ``loop_req_ready`` is high for
at least five cycles after a committed sequence and two after an
abandoned one when no clear waits. A clear cannot start during a
sequence, and a waiting update takes the SRAM after the clears. An APB access that arrives with *n*
clears pending is therefore taken within 11 + 4n cycles when *n* is at most
one. With two or more the clears run into the next update's preparation
cycle, that update takes the SRAM before the access, and the bound is
21 + 4n cycles. The APB unit pulses a clear only during the APB access of
a commit, and a clear is done at most 14 cycles after its pulse. Two
commits lie further apart than that, because each waits for the band's
response and an APB turnaround, so a loop-state access finds at most the
clear of the access before it.
