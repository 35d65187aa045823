==========================================
R40 Sign-off build with the shaped windows
==========================================

R40 builds every level again from an empty build folder in a clean clone
of the repository, because the shaped windows moved in the band's replica
(Engine Datapath Specification, Section 1.6) and the composite errors
changed in the top's tracking engine (Tracking Engine Specification,
Section 2.4). The band was started at commit aa98d22 with ``make
chm_band-route chm_band-views`` under ``taskset -c 0-7``. Commit bb28f96
later changed one line of the tracking engine (the code error is corrected
only for a BPSK channel), which is an input of the top alone, so the
band's stages stand for both commits.

The band's stages so far, with eight threads beside two bench runs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS at slow (ns)
     - Hold WNS at fast (ns)
   * - synth
     - 134
     - ..
     - ..
   * - place_detail
     - 116
     - ..
     - ..
   * - cts
     - 153
     - +0.727
     - -0.009
   * - route_global
     - 114
     - +0.322
     - +0.031
   * - route_detail
     - 1,422
     - ..
     - ..
   * - route_eco
     - 677
     - ..
     - ..
   * - final
     - 104
     - +0.295
     - +0.048

The tree stage's hold figure is before the routed repair, which the band
has always needed at that stage. The final figures are the flow's own
report, which reads the constraints before the parasitics, not sign-off's.
The views took 2 minutes.

``make -j2 signoff`` was then started in the same clone at cf6364a. Every
band stage was kept by its hash, the band's sign-off run began, and the
top was synthesized on the current RTL in 359 s: 53,817 cells in ORFS's
count, against 54,616 in R38, whose logic cells failed the size limit by
63. At the commit that records this, the top was in global placement. Not
yet run on this RTL: the band ECO, the top beyond placement, the top ECO, the other sign-off runs and the project's
own checks on the final databases.

The band's sign-off run ended in SIGNOFF PASS (29 checks, recorded)::

    figures: synth_cells=81807 cell_area_um2=9.1404e+05 power_mw=72.136
             setup_slack_ns=0.29494 hold_slack_ns=0.031607
    note: survivor 0 (all): rtl/chm_replica.sv:728: u_replica.code_state is never reset
    note: survivor 8 (all): rtl/chm_clock_gate.sv:12: ... u_correlator.u_hold_gate.u_cell
    note: survivor 98 (control): rtl/chm_replica.sv:364: u_replica.memory_code stuck at 0

The survivors are the three of R38's band ECO draw. The band is the only
level signed off on this RTL.

The top-level bench, with the reference model of the same specification,
passes all twelve runs through sign-off's bench check at 3cd242a (17 of
17), and the band's bench passes 16 of 16. Its echo checks failed on the
RTL before the change and pass after; the README gives the figures.

The top's tree stage then stopped on the loop-state SRAM's early clock::

    tap delaybuf_13_core_clk       for u_tracking.u_state.u_macro/A_CLK advance 0.380 ns
    tap clkbuf_2_1_0_core_clk_regs for u_tracking.u_state.u_macro/A_CLK advance 0.540 ns
    tap clkbuf_3_0_0_core_clk_regs for u_tracking.u_state.u_macro/A_CLK advance 0.548 ns
    Error: cts.tcl, 336 u_tracking.u_state.u_macro/A_CLK reaches only 0.548 ns of advance

The stage tries the three taps whose guessed arrival lies nearest the
target, and on this tree none reached the least advance of 0.55 ns. The
tap that served R38 and R39 (0.677 ns) was not among the three. At the
top the stage now tries up to five more taps while none reaches the least
advance (77383b0). The band keeps its three tries: its tree stage ran
again on the changed script and gave a database equal to the signed-off
one, so every later band stage was kept by its hash. The top's tree stage
was restarted with ``make chm_top-route`` beside the band ECO.

With the extra taps the top's tree stage passed in 612 s (eleven cores),
the loop-state SRAM taking its fourth tap::

    early SRAM clock u_code_store.g_bank\[2\].u_bank.u_macro/A_CLK from sram_clk_7_buf advance 0.578 ns at slow
    early SRAM clock u_tracking.u_state.u_macro/A_CLK     from sram_clk_15_buf advance 0.703 ns at slow

Global route followed in 268 s, with setup -0.314 ns (TNS -2.94 ns) at
slow and hold +0.004 ns at fast in the stage's own report, 61,061 cells
and 1,128,034 um2 of cell area.

The run was stopped there, at the start of the top's detailed route,
because the shaped taps changed again (3527343): their windows now lie
at every segment end and correlate with the next segment's value. That
change moves the band's replica and the top's engine, so R40's band
sign-off and its top stages do not hold for the current RTL, and every
level is built again as run R41. Never run in R40: the top beyond global
route, the band ECO's sign-off, the top ECO, and the project's own checks
on final databases.
