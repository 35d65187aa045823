=====================================
Malinau-CHM Interface Specification
=====================================

1 Top-level ports
=================

The block ``chm_top`` has the ports below. Budgets are the specification's and
count from the mean clock arrival at the registers. Every port not driven by a
clock is driven by ``sg13g2_buf_4`` and loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``smp_clk``
     - in
     - 1
     - ..
     - sample clock, 20.46 MHz
   * - ``smp_rst_n``
     - in
     - 1
     - ``smp_clk``
     - active-low reset of the sample domain, asserted asynchronously
   * - ``smp_data``
     - in
     - 24
     - ``smp_clk``
     - band *b* at bits [6b+5:6b]; I at [6b+5:6b+3], Q at [6b+2:6b]
   * - ``smp_valid``
     - in
     - 1
     - ``smp_clk``
     - one sample per band in each cycle in which it is high
   * - ``apb_clk``
     - in
     - 1
     - ..
     - APB clock, 50 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - ``apb_clk``
     - active-low reset of the APB domain
   * - ``apb_paddr``
     - in
     - 16
     - ``apb_clk``
     - byte address; bits [1:0] are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - APB3 completion and error
   * - ``obs_tvalid``, ``obs_tdata``, ``obs_tlast``
     - out
     - 1, 32, 1
     - ``core_clk``
     - AXI4-Stream observables; ``obs_tlast`` marks the last word of a record
   * - ``obs_tready``
     - in
     - 1
     - ``core_clk``
     - AXI4-Stream backpressure
   * - ``epoch_in``
     - in
     - 1
     - ``core_clk``
     - external measurement epoch, taken on a rising level
   * - ``pps_out``
     - out
     - 1
     - ``core_clk``
     - pulse per second
   * - ``core_clk``
     - in
     - 1
     - ..
     - core clock, 117.6 MHz
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - active-low reset of the core domain
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - ..
     - test controls; both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 84
     - ..
     - scan chains: band *b* uses bits [16b+15:16b]; the top's own chains use bits [81:64] on ``core_clk``, bit 82 on ``smp_clk`` and bit 83 on ``apb_clk``

The three clocks are asynchronous to each other. Each reset is asserted
asynchronously and released through one synchronizer in the top.

2 Band partition ports
======================

Each of the four ``chm_band`` instances (``u_band0`` to ``u_band3``) has the
ports below. Every band input and output is registered inside the band, so
the top's route has a whole ``core_clk`` cycle in each direction.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``smp_clk``
     - in
     - 1
     - clocks
   * - ``core_rst_n``, ``smp_rst_n``
     - in
     - 1
     - synchronized resets from the top, timed inputs
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - chains 0 to 14 on ``core_clk``, chain 15 on ``smp_clk``
   * - ``smp_data``, ``smp_valid``
     - in
     - 6, 1
     - this band's samples on ``smp_clk``
   * - ``ctl_req_valid``, ``ctl_req_write``, ``ctl_req_addr``, ``ctl_req_wdata``
     - in
     - 1, 1, 12, 64
     - control request from the top
   * - ``ctl_req_ready``
     - out
     - 1
     - the band can take requests
   * - ``ctl_rsp_valid``, ``ctl_rsp_data``
     - out
     - 1, 64
     - response to a read, a commit or a write of staging word 0, in request order
   * - ``evt_valid``, ``evt_channel``, ``evt_dump``, ``evt_epoch``, ``evt_error``
     - out
     - 1, 4, 1, 1, 1
     - event flags
   * - ``code_phase``
     - in
     - 2
     - code-store bank that this band owns in the next cycle
   * - ``code_req_valid``, ``code_req_addr``
     - out
     - 1, 11
     - memory-code word request
   * - ``code_rsp_data``
     - in
     - 64
     - memory-code word
   * - ``epoch_word``
     - out
     - 16
     - count of ring words written, as seen in the core domain
   * - ``epoch_valid``, ``epoch_sample``
     - in
     - 1, 18
     - an epoch at this sample index, modulo 2\ :sup:`18`, and band 0's
       sample count in every other cycle

2.1 Control port
----------------

A request is a 64-bit read or write of one word of the band's control space.
``ctl_req_ready`` is a registered level. The top may present a request in any
cycle in which it sees ``ctl_req_ready`` high, and the band accepts every
request so presented, including up to three that arrive after it has lowered
``ctl_req_ready``. Each read, each commit (a write of word 0x200) and each
write of staging word 0 (0x180) returns exactly one response, in request
order, with no backpressure. Bit 0 of a write's response is set when the
band accepted the write and clear when it refused it, and its other bits
are zero. Other writes return nothing.

The control space is addressed in 64-bit words.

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
     - epoch latches, word ``0x120 + 4c + k``, *k* = 0 to 3
   * - 0x180 to 0x18F
     - R/W
     - staging record, in the channel record layout of the Band Control Space, Section 1.3
   * - 0x200
     - W
     - commit: channel in bits [3:0], start block in bits [31:16]
   * - 0x201
     - R/W1C
     - band status
   * - 0x210 to 0x22F
     - W
     - rate updates, two words per channel: ``0x210 + 2c`` and ``0x211 + 2c``

A sums word holds the in-phase sum in bits [23:0] and the quadrature sum in
bits [47:24], both two's complement. A dumped word also holds, in bits
[63:48], the low 16 bits of the number of the block whose pass made the
dump, which is the block that holds the first sample of the new
integration. Reads of words that the table does not list return zero.
Taps are numbered P, ES, LS, EC, LC, SA, SB, VE, VL from 0 to 8.

2.2 Memory-code port
--------------------

The four code-store banks are word-interleaved: word *w* of code *n* lies in
bank ``w mod 4`` at row ``32n + w/4`` (``code_req_addr`` holds ``64n + w``).
In cycle *t*, bank *k* belongs to band ``(k + t) mod 4``, from a free-running
slot counter in the top. ``code_phase`` is registered in the band and, in
cycle *t*, gives the bank that the band owns in cycle *t+1*. A band loads its
request register in a cycle in which ``code_phase`` equals the low two bits
of the word it wants, so the request reaches the bank in the cycle that the
band owns it. The bank's read data is registered in the top and reaches the
band's input register one cycle later. A word is therefore in the band's
input register at most six cycles after the band decided to fetch it.

2.3 Time
--------

Samples are counted from the release of ``smp_rst_n``. A band's
``epoch_word`` is the number of ring words written, modulo 2\ :sup:`16`, as
seen in the core domain; the sample count is four times the word count. Block
*k* holds samples 256k to 256k+255. ``epoch_valid`` pulses for one cycle with
the sample index of a measurement epoch; every channel's pass over the block
that holds that sample latches the channel's phases at that sample into its
epoch words. In every other cycle ``epoch_sample`` carries band 0's sample
count, to which each band aligns its own word count after a reset (Band
Engine Specification, Section 2.6), so all bands number blocks alike.

.. include:: interface_top.rst
