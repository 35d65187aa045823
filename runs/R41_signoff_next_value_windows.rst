================================================
R41 Sign-off build with the next-value windows
================================================

R41 builds every level again from an empty build folder in a clean clone,
because the shaped windows changed in the band's replica (Engine Datapath
Specification, Section 1.6) and the shaped term and composite errors in
the top's tracking engine (Tracking Engine Specification, Sections 2.2 and
2.4) at commit 3527343. The band was built with ``make chm_band-views``
under ``taskset -c 0-7``, and ``make -j2 signoff`` under ``taskset -c
0-14`` was started at 3207079, which adds the reference model and the
bench cases of the change and keeps every stage by its hash.

The band's stages, with eight threads beside bench and sign-off runs on
the other cores, are given below with each stage's own report.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS at slow (ns)
     - Hold WNS at fast (ns)
   * - synth
     - 148
     - ..
     - ..
   * - place_global, place_detail
     - 118, 149
     - ..
     - ..
   * - cts
     - 193
     - +0.670
     - +0.008
   * - route_global
     - 144
     - +0.089
     - -0.011
   * - route_detail
     - 1,268
     - ..
     - ..
   * - route_eco, final
     - 652, 92
     - +0.230
     - +0.050

The final band has 110,901 cells, 6,517 flip-flops and 922,867 um2 of
cell area (63.2% of the placeable area). The top synthesized in 199 s,
and sign-off's size check on its netlist passes::

    PASS  size         2 of 2 items passed, 7 s
    cells: 41476 cells (at most 42000), buffers and ties aside; 28000 planned

Before the layout run the changed RTL passed ``signoff run --only
design,bench,mutants,coverage`` at both levels on 3207079 (band 16 of 16
bench items, top 17 of 17), with the same mutant survivors as R40: band
code_state, the holding-set clock gate and memory_code in the LFSR pair,
top 15, 30, 103 and 108.

The band's sign-off run ended in SIGNOFF PASS (29 checks, recorded in
``runs/signoff.csv``)::

    figures: synth_cells=83310 cell_area_um2=9.2287e+05 power_mw=72.419
             setup_slack_ns=0.22966 hold_slack_ns=0.049862
    note: survivor 0 (all): rtl/chm_replica.sv:771: u_replica.code_state is never reset
    note: survivor 8 (all): rtl/chm_clock_gate.sv:12: ... u_correlator.u_hold_gate.u_cell
    note: survivor 98 (control): rtl/chm_replica.sv:384: u_replica.memory_code stuck at 0

The band ECO and the top's tree stage followed.

The band's kit-update ECO then ran every script of ``eco/eco.mk`` on R41's
signed-off band (swap, repair, routes, one repair round on the extracted
routes, views), and its sign-off run ended in SIGNOFF PASS (30 checks,
recorded)::

    PASS  frozen       6 of 6 items passed, 187 s
    figures: cell_area_um2=9.3917e+05 power_mw=73.041
             setup_slack_ns=0.07689 hold_slack_ns=0.010485
    SIGNOFF PASS chm_band_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its hold margin (+0.010 ns at sign-off, +0.024 ns in the flow's own
report) is the thinnest of the band's runs so far (R38: +0.030 ns).

The top's detailed route converged more slowly than R38's: 579 markers
after the 16th iteration against 109 in R38, and the 19th iteration took
over 24 minutes. Global route had no overflow (11.9% of the resources
used), so the markers are local.

The markers of the top's detailed route were located with a copy of its
first six iterations on the same global-route database (same marker
counts, 36,077 to 1,723), which wrote a marker report after each
iteration. After the sixth, the 1,723 markers were 831 on Metal4, 684 on
Metal5 and 201 on TopMetal1, and all but a few lay in two areas: x 2,000
to 2,800 um at y about 2,000 um, over the loop-state SRAM, and x 2,200 to
2,400 um at y 1,000 to 1,600 um, over the code store's SRAMs. VSS (568)
and VDD (432) take part in most of them, so signal routes cross the
SRAMs' Metal4 pins and Metal5 straps there, and the next most frequent
nets are the code store's A_ADDR and A_DIN nets, driven by buffers of the
placement repair (bank 2 and bank 3 A_ADDR[7] shared one TopMetal1 track
after the first iteration). Global route had reported no overflow there.
At the commit that records this, the top's detailed route was still
running, at 622 markers after its 20th iteration.

Bench checks of the changes after release 1.0
=============================================

R41 is the first layout run on all four changes made to the RTL after
release 1.0. Each change was checked by a bench run that failed on the
RTL before it and passes on the RTL of R41.

- Shaped taps. Two earlier changes left an echo in antiphase with its
  whole bias, and biased echoes near two chips (BPSK) or one cycle (BOC)
  that the delay taps do not see. The ``lock`` run's echo checks (below
  0.6 of the bias without SHAPE for echoes in phase and in antiphase, no
  more than 0.01 chip above it for the long echoes) failed on the RTL of
  503b2e4 and pass on 3527343 (top bench, seed 0, bias in chip with SHAPE
  / without):

  .. list-table::
     :header-rows: 1

     * - Echo
       - 503b2e4
       - 3527343
     * - BPSK with DOUBLE, b 0.5 at 0.153
       - 0.0222 / 0.0638
       - 0.0134 / 0.0638
     * - BOC, b -0.5 at 0.3
       - -0.0546 / -0.0428 (fails)
       - -0.0011 / -0.0428
     * - BPSK, b -0.5 at 0.6
       - -0.0964 / -0.1347 (fails)
       - -0.0086 / -0.1347
     * - BOC, b -0.44 at 0.077
       - -0.0411 / -0.0405 (fails)
       - 0.0001 / -0.0405
     * - BPSK, b -0.5 at 0.211
       - -0.0993 / -0.1376 (fails)
       - -0.0143 / -0.1376
     * - BPSK, b -0.5 at 1.6
       - -0.1631 / -0.0009 (fails)
       - -0.0005 / -0.0009
     * - BOC, b -0.42 at 0.878
       - -0.0870 / 0.0024 (fails)
       - 0.0112 / 0.0024
     * - BPSK with DOUBLE, b -0.37 at 1.664
       - -0.1103 / -0.0128 (fails)
       - -0.0136 / -0.0128

  The first row passed on both, since the earlier change already reduced
  echoes in phase. The older BOC check (b 0.5 at 0.1) reads 0.0055 with
  SHAPE against 0.0291 without.
- Half-cycle check. Nothing compared the subcarrier and code NCOs, so a
  subcarrier lock half a cycle off was never resolved. The ``lock`` run's
  half-cycle checks read 0.50 cycle off before the change and pass after
  it.
- Sample-live flags. They fell asynchronously with ``smp_rst_n`` and were
  used as data, so a reset close to a clock edge could lose
  STATUS.SMP_GAP and the ring's restart. The forced run ``make
  bench-smp-reset`` failed before the change and passes after it.
- APB crossing. Its core side was cleared asynchronously by ``apb_rst_n``,
  and its APB side by ``core_rst_n``, so a reset could replay or alter the
  last request. The forced run ``make bench-apb-reset`` failed before the
  change and passes after it.

The changes took the top's synthesis to 42,063 logic cells, over the
42,000 allowed (R38's sign-off run). The delay taps' mean now keeps the
pair's first tap in its own register, and the code error is loaded one
state earlier, in the preparation state; neither register is read in
between, and synthesis gave 41,644 cells at 791437b and 41,476 in R41.
