=========================================
Malinau-CHM Engine Datapath Specification
=========================================

1 Engine datapath
=================

The engine of a band processes one 256-sample block for one channel in each
pass. Three units form its datapath. ``chm_carrier`` removes the carrier from
four samples per cycle, ``chm_replica`` generates the nine tap replicas for
the same four samples, and ``chm_correlator`` accumulates the products into
the pass sums. The sequencer hands the units the channel record at the start
of a pass and takes back the updated phases and code state at its end. The
units keep no channel state from one pass to the next, so consecutive passes
can belong to any channels.

All arithmetic below is exact and is the reference for the bit-exact model.
Unsigned fields wrap modulo 2\ :sup:`w` for their width *w* unless a wrap
point is given. Sample *e* of a block (0 to 255) is carried by ring word
*i* = *e* / 4 in lane *k* = *e* mod 4.

1.1 Pass timing
---------------

Cycles are counted in ``core_clk`` from the cycle in which ``pass_start`` is
high (cycle 0). The record, the memory-code words and the epoch inputs are
sampled in cycle 0 only. The units then run with the fixed
latencies in the table below.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - ``pass_start`` high, with ``pass_record``, ``pass_code_words`` and the
       epoch inputs valid
   * - 1 + *i*, *i* = 0 to 63
     - ``stream_valid`` high with ring word *i* on ``stream_samples``
   * - 3 + *i*
     - ``wiped`` and ``replica`` of word *i* at the correlator inputs
   * - 67
     - ``done`` high, with ``code_state``, ``carrier_state``,
       ``epoch_latched`` and both halves of the epoch words holding the
       results of the pass from this cycle until the next ``done``
   * - 68 or later
     - earliest ``pass_start`` of the next pass
   * - 69
     - ``hold_valid`` high, with ``hold_a`` and ``hold_b`` holding the new
       pass sums from this cycle until the next ``hold_valid``

Each unit is pipelined so that the phase arithmetic of a word and its use are
in different cycles. The carrier registers the samples with the lookup index
of each lane, then the wiped samples. The replica registers the lane positions
(Section 1.6), then the nine replicas of each lane. The correlator registers the
four-lane sum of each tap and set, then adds each into its own pass sum.
The replica finds the integration boundary as the code NCO moves and sends
each lane's set with the lane's replicas, so the boundary word is split
between the sets in the same cycle and no select precedes the pass adders.
The replica registers the chip count *c*\ :sub:`i` one word ahead, as the
carry of two word steps less the carry of one (modulo 4), so the
generator's select starts from a register. The generator also keeps the
number of chips left before the code wrap and registered flags for the
next three chips, so no comparison precedes its chip selects. Both units
form the lane offsets of the epoch sample in cycle 0, so the epoch latch
has no lane select after its adders. The last word
reaches the pass sums at the end of cycle 67, and the holding set copies
the pass-sum registers at the end of cycle 68. The results are registered
in each unit and loaded only at the end of cycle 66, so they change exactly
when ``done`` rises and are held through the next pass. The sequencer must drive
``pass_record`` straight from registers, because the units derive the
triple rates from it in cycle 0.

The 64 stream cycles must be consecutive. Passes may be spaced further apart
than 68 cycles. A record with ``enable`` clear gives a pass in which no
phase advances, the returned state equals the record, both sets of sums are
zero and ``epoch_latched`` is low.

1.2 Channel record
------------------

The channel record ``chm_channel_t`` is 1,024 bits. Record word *k* holds bits
[64k+63:64k], so the 16 words of the state memory map directly onto it. Words
11 to 15 and every bit not listed are spare and must be written as zero. The
fields are listed below by word. The owner is the unit that updates a field
during operation. Software writes every field through the staging record.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Owner
     - Description
   * - 0
     - 0
     - ``enable``
     - sequencer
     - channel enabled
   * - 0
     - 1
     - ``first``
     - sequencer
     - first integration after enable
   * - 0
     - 2
     - ``memory_code``
     - config
     - 1 for a memory code, 0 for the LFSR pair
   * - 0
     - 3
     - ``sub_enable``
     - config
     - 1 for a sine-phased BOC(n,n) subcarrier, one cycle per chip, 0 for
       BPSK
   * - 0
     - [8:4]
     - ``code_number``
     - config
     - memory code 0 to 31
   * - 0
     - [14:9]
     - ``sec_last``
     - config
     - secondary code length minus one
   * - 0
     - [35:16]
     - ``code_last``
     - config
     - primary code length minus one (*L* - 1)
   * - 0
     - [47:36]
     - ``shape_width``
     - config
     - shaped window *w*\ :sub:`s`, units of 2\ :sup:`-12` chip, or of
       2\ :sup:`-12` subcarrier cycle when ``sub_enable`` is set (range in
       the Tracking Engine Specification, Section 2.4)
   * - 0
     - [59:48]
     - ``sub_spacing``
     - config
     - early and late subcarrier offset, units of 2\ :sup:`-12` cycle
   * - 1
     - [19:0]
     - ``int_length``
     - config
     - integration length in prompt chips
   * - 1
     - [39:20]
     - ``int_count``
     - replica
     - prompt chips entered since the integration began
   * - 1
     - [51:40]
     - ``code_spacing``
     - config
     - early and late code offset, units of 2\ :sup:`-11` chip
   * - 1
     - [63:52]
     - ``very_spacing``
     - config
     - very-early and very-late code offset, units of 2\ :sup:`-11` chip
   * - 2
     - [63:0]
     - ``sec_code``
     - config
     - secondary chip *q* in bit *q*
   * - 3
     - [26:0], [58:32]
     - ``lfsr_a_taps``, ``lfsr_b_taps``
     - config
     - feedback masks of LFSR A and B
   * - 4
     - [26:0], [58:32]
     - ``lfsr_a_init``, ``lfsr_b_init``
     - config
     - LFSR states of chip 0
   * - 5
     - [26:0], [58:32]
     - ``lfsr_a``, ``lfsr_b``
     - replica
     - LFSR states of chip ``gen_chip``
   * - 6
     - [31:0]
     - ``carrier_phase``
     - carrier
     - carrier phase, units of 2\ :sup:`-32` cycle
   * - 6
     - [63:32]
     - ``carrier_cycles``
     - carrier
     - whole carrier cycles, two's complement
   * - 7
     - [31:0]
     - ``carrier_rate``
     - sequencer
     - carrier phase step per sample, two's complement
   * - 7
     - [63:32]
     - ``code_rate``
     - sequencer
     - code phase step per sample, units of 2\ :sup:`-32` chip
   * - 8
     - [31:0]
     - ``code_frac``
     - replica
     - prompt code phase fraction, units of 2\ :sup:`-32` chip
   * - 8
     - [51:32]
     - ``code_chip``
     - replica
     - prompt chip index *n*
   * - 8
     - [57:52]
     - ``code_sec``
     - replica
     - secondary index of the prompt chip
   * - 9
     - [31:0]
     - ``sub_phase``
     - replica
     - subcarrier phase, units of 2\ :sup:`-32` cycle
   * - 9
     - [63:32]
     - ``sub_rate``
     - sequencer
     - subcarrier phase step per sample
   * - 10
     - [19:0]
     - ``gen_chip``
     - replica
     - index of the next chip the generator produces
   * - 10
     - [25:20]
     - ``gen_sec``
     - replica
     - secondary index of chip ``gen_chip``
   * - 10
     - [32:26]
     - ``window``
     - replica
     - chips *n* - 2 to *n* + 4, chip *n* - 2 in bit 26

The datapath returns the fields it owns at the end of the pass and never
changes a rate. A record is consistent when the following hold, and software
must write only consistent records:

- ``gen_chip`` = (``code_chip`` + 5) mod *L*, and ``gen_sec`` is the
  secondary index of that chip (``code_sec`` advanced once if the addition
  wrapped, with wrap after ``sec_last``).
- Bit *j* of ``window`` is the output chip (Section 1.4) of chip
  ``code_chip`` - 2 + *j*, taken in its own primary code period.
- In LFSR mode ``lfsr_a`` and ``lfsr_b`` are the states reached from the
  initial states after ``gen_chip`` steps.

The limits below apply to every record. A record outside them gives an
undefined replica.

.. list-table::
   :header-rows: 1

   * - Field
     - Limit
   * - ``code_last``
     - 127 to 1,048,575 (LFSR), 127 to 4,095 (memory code)
   * - ``code_rate``
     - at most 0x8100_0000 (0.50390625 chip per sample)
   * - ``int_length``
     - 130 to 1,048,575 chips
   * - ``sec_last``
     - 0 to 63 (0 with ``sec_code`` bit 0 clear gives no secondary code)

1.3 Carrier NCO and wipe-off
----------------------------

The carrier phase is the 64-bit value *A* = {``carrier_cycles``,
``carrier_phase``} in units of 2\ :sup:`-32` cycle, and *r* is
``carrier_rate`` sign-extended to 64 bits. The phase of sample *e* of the
pass is *A*\ :sub:`e` = *A* + *e* · *r* mod 2\ :sup:`64`, with *A* taken
after the half-cycle step of Section 1.5. The pass returns
*A*\ :sub:`256` in ``carrier_state``.

Each sample is decoded from its sign-magnitude code. For a 3-bit field
*s m*\ :sub:`1` *m*\ :sub:`0` the level is (2 · *m* + 1) when *s* is 0 and
-(2 · *m* + 1) when *s* is 1, so the levels are ±1, ±3, ±5 and ±7. I is in
bits [5:3] of a sample and Q in bits [2:0].

The lookup index is *x* = *A*\ :sub:`e`\ [31:28]. The table gives
*C*\ (*x*) and *S*\ (*x*), which are 6 cos and 6 sin of 2π(*x* + 0.5)/16
rounded to the nearest integer.

.. list-table::
   :header-rows: 1

   * - *x*
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - *C*
     - 6
     - 5
     - 3
     - 1
     - -1
     - -3
     - -5
     - -6
     - -6
     - -5
     - -3
     - -1
     - 1
     - 3
     - 5
     - 6
   * - *S*
     - 1
     - 3
     - 5
     - 6
     - 6
     - 5
     - 3
     - 1
     - -1
     - -3
     - -5
     - -6
     - -6
     - -5
     - -3
     - -1

The wiped sample is the product with exp(-j2π\ *x*/16) in this scale:

- *I'* = *I* · *C* + *Q* · *S*
- *Q'* = *Q* · *C* - *I* · *S*

Both lie within ±56 and are carried as 7-bit two's complement values without
rounding or saturation.

1.4 Code generator
------------------

The generator produces the primary code chip by chip and overlays the
secondary code. Its state is the chip index *g* (``gen_chip``), the
secondary index *h* (``gen_sec``) and, in LFSR mode, the two 27-bit states
*a* and *b*. The output chip of the generator is

   *p*\ (*g*) XOR ``sec_code``\ [*h*]

where *p* is the primary chip. A chip value of 0 gives a replica of +1 and 1
gives -1.

In LFSR mode the primary chip is *a*\ [0] XOR *b*\ [0]. Both registers are
Galois registers shifting right. One step of a register with state *s* and
feedback mask *t* is

   *s'* = (*s* >> 1) XOR (*s*\ [0] ? *t* : 0)

A register of degree *d* below 27 is held in bits [*d*-1:0] with the upper
bits of its mask and state zero.

In memory-code mode the primary chips come from four 64-bit code-store words
fetched before the pass. Word slot *m* (0 to 3) of ``pass_code_words`` holds
code word *w*\ :sub:`m`, where *w*\ :sub:`0` = *g* [11:6] and
*w*\ :sub:`m+1` is *w*\ :sub:`m` + 1, or 0 when *w*\ :sub:`m` is the last
word (``code_last``\ [11:6]). Its code-store address is 64 ·
``code_number`` + *w*\ :sub:`m`. Chip *j* of a word is in bit *j*. The
generator reads the pass's chips from a pointer that starts at slot 0, bit
*g*\ [5:0], and moves to the next bit, or to bit 0 of the next slot after
chip *L* - 1. The function ``chm_code_word_addr`` in the band package gives
the addresses.

After each chip the generator steps:

- When *g* = ``code_last``, *g* becomes 0, *h* becomes 0 if it equals
  ``sec_last`` and *h* + 1 otherwise, and both LFSR states are loaded from
  their initial states.
- Otherwise *g* becomes *g* + 1 and both LFSRs take one step.

In memory-code mode the LFSR states are returned unchanged.

A pass produces the *M* chips that the prompt moves (Section 1.5), with *M*
at most 129 because *F* < 2\ :sup:`32` and 256 · 0x8100_0000 is 129 ·
2\ :sup:`32`. From the pointer's start the four words hold at least 130
chips of every code of at least 128 chips. Slot 0 holds at least the chip
at the pointer, and slots 1 to 3 hold three consecutive code words, of
which at most one is the partial last word (the code has either exactly
two full words or at least three words). Up to three chips are produced
for one ring word, and a code wrap can fall on any of them. Because the
code has at least 128 chips, at most one wrap falls in a word.

1.5 Code and subcarrier NCOs
----------------------------

The prompt code phase is *n* + *F* · 2\ :sup:`-32` chips, with *n* the chip
index ``code_chip`` and *F* the fraction ``code_frac``. With *R* =
``code_rate``, ring word *i* starts at fraction *F*\ :sub:`i` and the lane
phases of that word are the 34-bit values

   Λ\ :sub:`i,k` = *F*\ :sub:`i` + *k* · *R*,  *k* = 0 to 3

with integer part *c*\ :sub:`i,k` = Λ\ :sub:`i,k` >> 32 (0 to 2, because
*F* + 3\ *R* < 2.52 · 2\ :sup:`32`). After the word the NCO moves by
*c*\ :sub:`i` = (*F*\ :sub:`i` + 4\ *R*) >> 32 chips (0 to 3) and
*F*\ :sub:`i+1` = (*F*\ :sub:`i` + 4\ *R*) mod 2\ :sup:`32`. The pass moves
*M* = *c*\ :sub:`0` + ... + *c*\ :sub:`63` chips in all. Each chip
the prompt moves advances ``code_chip`` with wrap after ``code_last``, and
``code_sec`` by one at each wrap with wrap after ``sec_last``. The window *W*
shifts down by *c*\ :sub:`i` bits and takes the next *c*\ :sub:`i`
generator chips at its top, the first produced chip in the lower bit.

The subcarrier phase Φ (``sub_phase``) moves by the rate *R*\ :sub:`s`
(``sub_rate``) per sample. The lane phases of word *i* are Φ\ :sub:`i,k` =
Φ\ :sub:`i` + *k* · *R*\ :sub:`s` mod 2\ :sup:`32`, and Φ\ :sub:`i+1` =
Φ\ :sub:`i` + 4\ *R*\ :sub:`s`.

A subcarrier offset of half a cycle negates every tap replica, so no
correlation can tell it from the right phase. The replica therefore keeps
the subcarrier within a quarter cycle of the code fraction. When
``sub_enable`` is set, it compares the two at the start of every pass of
the enabled channel,

.. code-block:: none

   d  = (Φ[31:20] - F[31:20]) mod 4096
   Φ0 = Φ + 2^31 mod 2^32    when d[11] differs from d[10]
      = Φ                    otherwise

and runs the pass from Φ\ :sub:`0`, which it also writes back. In a pass
with a step the carrier NCO starts from *A* + 2\ :sup:`31` (Section 1.3),
so that the wiped samples and the replicas change sign together and the
sums of the integration in progress keep theirs. Where the carrier loop had
taken up the subcarrier's half cycle, the carrier phase then returns to the
signal as well.

1.6 Tap replicas
----------------

Tap positions use the top 12 fraction bits. For lane *k* of word *i* the code
position in units of 2\ :sup:`-12` chip relative to chip *n*\ :sub:`i` is
*X* = 4096 · *c*\ :sub:`i,k` + Λ\ :sub:`i,k`\ [31:20]. A code offset *D* is
2 · ``code_spacing`` for the early and late taps and 2 · ``very_spacing``
for the very-early and very-late taps. A tap at position *T* takes window bit
(*T* >> 12) + 2, with an arithmetic shift, so the early tap uses *T* = *X* +
*D* and the late tap *T* = *X* - *D*.

The subcarrier bit at position *Y* is *Y*\ [11] when ``sub_enable`` is set
and 0 otherwise. The prompt position is *Y* = Φ\ :sub:`i,k`\ [31:20], and
the early and late positions are (*Y* + *D*\ :sub:`s`) mod 4096 and (*Y* -
*D*\ :sub:`s`) mod 4096 with *D*\ :sub:`s` = ``sub_spacing``.

Let *P* = *c*\ :sub:`i,k` + 2 be the prompt window bit, *f* =
Λ\ :sub:`i,k`\ [31:20] and *u* the prompt subcarrier bit. The nine replicas
of the lane are listed below in tap order. A replica bit *b* gives a
replica of +1 for 0 and -1 for 1.

.. list-table::
   :header-rows: 1

   * - Tap
     - Replica bit
     - Gate
   * - P
     - *W*\ [*P*] XOR *u*
     - ..
   * - ES
     - *W*\ [*P*] XOR subcarrier bit at *Y* + *D*\ :sub:`s`
     - ..
   * - LS
     - *W*\ [*P*] XOR subcarrier bit at *Y* - *D*\ :sub:`s`
     - ..
   * - EC
     - *W*\ [((*X* + 2 · ``code_spacing``) >> 12) + 2] XOR *u*
     - ..
   * - LC
     - *W*\ [((*X* - 2 · ``code_spacing``) >> 12) + 2] XOR *u*
     - ..
   * - SA
     - NOT *W*\ [*a*]
     - zero unless *q* < *w*\ :sub:`s`
   * - SB
     - NOT *W*\ [*a*]
     - zero unless *w*\ :sub:`s` ≤ *q* < 2\ *w*\ :sub:`s`
   * - VE
     - *W*\ [((*X* + 2 · ``very_spacing``) >> 12) + 2] XOR *u*
     - ..
   * - VL
     - *W*\ [((*X* - 2 · ``very_spacing``) >> 12) + 2] XOR *u*
     - ..

The shaped taps correlate in two windows of width *w*\ :sub:`s` at the
end of every segment of the prompt replica, with the value that opens the
next segment, negated. SA takes the *w*\ :sub:`s` that end 64 units (1/64
chip or cycle) past the segment's end, and SB the *w*\ :sub:`s` before
SA. The windows are placed by *q*, the position of the lane counted back
from 64 units past the end of its segment, and *a* is the window bit of
the chip that opens the next segment. A position that falls in neither
column below has no *q*, and both taps are zero there.

.. list-table::
   :header-rows: 1

   * - ``sub_enable``
     - Segment
     - Before the end
     - Past the end
   * - 0
     - chip
     - *f* ≥ 64: *q* = 4159 - *f*, *a* = *P* + 1
     - *f* < 64: *q* = 63 - *f*, *a* = *P*
   * - 1
     - subcarrier half cycle that ends at a chip boundary
     - *Y*\ [11] = 1: *q* = 2111 - *Y*\ [10:0], *a* = *P* when
       *f*\ [11:10] = 0 and *P* + 1 otherwise
     - *Y*\ [11] = 0 and *Y*\ [10:0] < 64: *q* = 63 - *Y*\ [10:0],
       *a* = *P* + 1 when *f*\ [11:10] = 3 and *P* otherwise

In a BOC replica the subcarrier changes sign at every half-cycle
boundary, and the code can change only where *Y*\ [11] falls, so only the
half cycle that ends there is followed by a value that does not follow
from its own. That value is +1 times the next chip, so SA and SB take no
subcarrier bit in either kind of segment. The chip is taken from
the code fraction, which the NCO check of Section 1.5 keeps within a
quarter chip of the subcarrier: before the boundary the code has passed
it only when its fraction is below a quarter, and past the boundary the
code is still short of it when its fraction is above three quarters.

Of the received signal, only the part that carries the next segment's
value correlates with it on average: the signal's own transition into
that value, while it lies inside SA, and the echoes of that transition.
Every earlier transition of the signal or of an echo carries values that
do not depend on the next chip, and the two windows see the same level
before the transition, so neither adds a mean to SB - SA. A width of zero
turns both taps off, and both windows stay inside their segment for
*w*\ :sub:`s` up to 2048 (BPSK) or 1024 (BOC).

1.7 Correlator
--------------

Each tap of each lane contributes *ρ* · *I'* and *ρ* · *Q'*, with *ρ* the
replica value (+1, -1 or 0 for a gated shaped tap). Each sample belongs to
set A or set B by the boundary rule of the Band Engine Specification,
Section 8.1, which the replica evaluates from ``int_length``,
``int_count`` and the code NCO and sends with the lane's replicas. Without
a boundary every sample belongs to set A, and a boundary at sample 0 puts
every sample in set B. The pass sums are the sums of the contributions of
each set, kept as 15-bit two's complement values. A set of 256 samples sums
to at most 256 · 56 = 14,336 in magnitude, so no pass sum can overflow.

The holding set takes both sets of all nine taps at the end of each pass and
keeps them until the next ``hold_valid``. Its registers are clocked through a
clock gate that is enabled only in the load cycle. The sequencer sign-extends
the sums to 24 bits for the sums memory. The live and dumped sums wrap
modulo 2\ :sup:`24`. Full-scale input that correlates at every sample can
wrap them in an integration of more than 149,796 samples (8,388,607 / 56).
GNSS input lies below the noise, so its sums stay well below that limit
in the integrations of practice (20 ms is 409,200 samples), and software
must keep longer integrations of strong signals within it.

1.8 Epoch latch
---------------

When ``pass_epoch_valid`` is set and the record is enabled, the units latch
the channel's phases at sample *e* = ``pass_epoch_sample``, that is, at
lane *k* of word *i*, and return them in four 64-bit words. The code phase is
the prompt position of that lane, with chip index (*n*\ :sub:`i` +
*c*\ :sub:`i,k`) reduced modulo *L*, the secondary index advanced once if
that reduction wrapped, and fraction Λ\ :sub:`i,k` mod 2\ :sup:`32`. The
subcarrier phase is Φ\ :sub:`i,k` and the carrier phase is *A*\ :sub:`e`.
The word layout is given below. The sequencer writes the words only when
``epoch_latched`` is set.

.. list-table::
   :header-rows: 1

   * - Word
     - Source
     - Bits
     - Contents
   * - 0
     - ``chm_replica``
     - [31:0], [51:32], [57:52]
     - code fraction, chip index, secondary index
   * - 1
     - ``chm_replica``
     - [31:0], [63:32]
     - subcarrier phase, ``code_rate``
   * - 2
     - ``chm_carrier``
     - [31:0], [63:32]
     - *A*\ :sub:`e`\ [31:0] (carrier phase), *A*\ :sub:`e`\ [63:32] (carrier cycles)
   * - 3
     - ``chm_carrier``
     - [31:0], [39:32]
     - ``carrier_rate``, epoch sample *e*

Every other bit of the epoch words is zero. The words are loaded at every
``done``, also in a pass without an epoch, so their rate fields always
hold the rates of the last pass.

1.9 Datapath ports
------------------

The unit ports that the sequencer drives or reads are listed below. Types
are those of the band package (``chm_band_pkg``).

.. list-table::
   :header-rows: 1

   * - Port
     - Unit
     - Dir
     - Type or width
     - Description
   * - ``pass_start``
     - all
     - in
     - 1
     - first cycle of a pass
   * - ``pass_record``
     - carrier, replica
     - in
     - ``chm_channel_t``
     - channel record
   * - ``pass_code_words``
     - replica
     - in
     - 4 x 64
     - memory-code words of slots 0 to 3, slot *m* in bits [64m+63:64m]
   * - ``pass_epoch_valid``, ``pass_epoch_sample``
     - carrier, replica
     - in
     - 1, 8
     - epoch in this block and its sample index
   * - ``pass_enable``
     - correlator
     - in
     - 1
     - the record's ``enable``
   * - ``stream_valid``
     - carrier, replica
     - in
     - 1
     - ring word on ``stream_samples``
   * - ``stream_samples``
     - carrier
     - in
     - 4 x 6
     - sample 4\ *i* + *k* in bits [6k+5:6k]
   * - ``done``
     - replica
     - out
     - 1
     - results of a new pass on the result ports
   * - ``code_state``
     - replica
     - out
     - ``chm_code_state_t``
     - returned replica fields of the record, with the new ``int_count``
       and a flag set when the pass had a boundary
   * - ``carrier_state``
     - carrier
     - out
     - ``chm_carrier_state_t``
     - returned ``carrier_cycles`` and ``carrier_phase``
   * - ``epoch_latched``
     - replica
     - out
     - 1
     - an epoch was latched in the last pass
   * - ``epoch_words``
     - carrier, replica
     - out
     - 2 x 64
     - epoch words 0 and 1 (replica) or 2 and 3 (carrier)
   * - ``hold_valid``
     - correlator
     - out
     - 1
     - holding set loaded
   * - ``hold_a``, ``hold_b``
     - correlator
     - out
     - 9 x ``chm_tap_sum_t``
     - pass sums of sets A and B, tap *t* in element *t*, I in [14:0]
       and Q in [29:15]
