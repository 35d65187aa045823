==================================================================
R33 Test-mode reset removal, SRAM outputs, and the kit-update ECOs
==================================================================

R33 starts from R32's build (the same machine, every stage database of
R32 kept) and reruns only what its changes touch. It has three parts:
the top's last routed rounds with the reset repair of the test modes
(R33a), one more round with the SRAM outputs buffered (R33b), and the
kit-update ECO of both levels on those databases. Stages ran on their
pinned thread counts; the process trees were held to cores by
``taskset`` so that two runs could share the fifteen cores.

R33a: reset removal in the test modes
-------------------------------------

R32's flat timing missed removal by 0.023 ns at fast in the capture and
shift modes, from ``core_rst_n`` to five reset pins that the test modes
drive from the port. ``route_fix`` now turns its session, after the
functional repair, to the test modes' reset constraints (``test_mode``
at 1, the resets' hold exception taken off, each reset port's ``-min``
lowered by the 0.2 ns port margin) and repairs hold again, which repairs
removal too. A probe of that session on R32's final database found 25
reset pins below +0.050 ns, the worst at -0.137 ns.

Commit fb8ed62 (the route_fix change) on R32's stage databases::

    route_fix 1,089 s, route_fix2 1,455 s, final 172 s
    route_fix:  before reset repair, test modes: 25 reset pins below +0.050 ns removal at fast, worst -0.139 ns
                after reset repair, test modes: 0 reset pins below +0.050 ns (3 hold buffers)
    route_fix2: before reset repair, 5 reset pins below +0.050 ns, worst +0.029 ns; after, none

``signoff run -j 11 --record signoff/chm_top.toml`` then ended
``SIGNOFF FAIL chm_top: 28 passed; failed: slack, electrical``::

    fail setup/func/slow_1p08V_125C: -0.044 ns, u_time_base.time_count[2] to u_time_base.epoch_due
    fail capacitance (func, capture, shift at slow): u_code_store.g_bank[2].u_bank.u_macro/A_DOUT[17] 68.35 fF (at most 64)

Flat timing on that run's outputs (``scripts/flat_timing.sh``, two
threads, 12 minutes) showed the removal fixed and the setup miss alone::

    mode     corner setup_wns setup_tns  hold_wns  hold_tns unannot clocks
    func     slow     -0.044    -0.044     0.040     0.000       0 propagated
    func     fast      2.388     0.000     0.035     0.000       0 propagated
    capture  slow     23.089     0.000     0.040     0.000       0 propagated
    capture  fast     27.219     0.000     0.035     0.000       0 propagated
    shift    slow     23.089     0.000     0.040     0.000       0 propagated
    shift    fast     27.219     0.000     0.035     0.000       0 propagated

Both misses come from the last round's routes, which every round makes
anew for the port and macro nets. A_DOUT[17] runs along bank 2's edge to
a buffer at the channel's mouth; it read 63.4 fF in R32 and 68.35 fF
here. repair_design leaves a net that a macro pin drives, so a probe on
this database put a ``sg13g2_buf_4`` beside each SRAM output above 85% of
the limit (six of them), just outside the SRAM's 40 um placement halo,
and legalized the six within 44 um with every other cell locked.

R33b: one more round with the SRAM outputs buffered
---------------------------------------------------

Commit ad1f785 adds ``route_last``, which runs ``route_fix.tcl``
unchanged on ``route_fix2``'s routes and buffers the SRAM outputs above
85% of 64 fF (``flow/tcl/sram_outputs.tcl``) just before its design
repair::

    route_last 1,413 s, final 195 s
    route_last: extracted routes read setup -0.04 ns, hold +0.04 ns
                6 SRAM outputs buffered beside their pins
                after repair +0.15 ns and +0.05 ns (one cell resized, 6 hold buffers)
                3,167 nets routed again, 0 router markers

``signoff run -j 6 --record signoff/chm_top.toml`` took 30 minutes and
ended ``SIGNOFF FAIL chm_top: 29 passed; failed: slack``. Electrical
passes now (28 of 28), as do DRC (590 main rules), LVS, IR drop, clocks
and mutants (28 of 30 and 18 of 20, survivors 14, 28, 103 and 108 as in
R32). The one miss::

    fail setup/func/slow_1p08V_125C: -0.054 ns, u_time_base.time_count[2] to u_time_base.epoch_due

Hold is +0.051 ns, power 379.45 mW and cell area 1,127,392 um2. The
recorded figures are in ``runs/signoff.csv``.

Cause of the setup miss. The path ends through ``_62798_`` (nand2_2,
95.8 fF) and ``_62885_`` (nand3_1, 65.8 fF, 0.92 ns of delay with 0.93
ns of slew): two weak gates with routed wires of several hundred
micrometres. Each round reads the path on its extraction (-0.04 ns here)
and resizes a gate on it; the resized cell's nets are then timed by their
Steiner estimates, which do not see the routed length, so the round
reads +0.15 ns and the routes give the miss back. A fix at the cause is
a buffer beside each weak driver of a long extracted wire on a failing
path, before the repair, as the ECO's repair now does for slew and
capacitance (below). It is not made in this run. The final stage's own
report reads setup -0.646 ns, since ``finish.tcl`` reads the SDC before
the SPEF (as in R32).

Own checks on R33b's top, run by hand (two threads)::

    scan flush   84 of 84 chains flushed (longest 481): PASS
    reset        5 of 5 control outputs known: PASS
    layout       outline 1.400, channels 40.00 um (119 and 1 cells),
                 keep-out empty, pin sides, IR 0.200% and 0.104%: PASS
    clock report core_clk 2.822 ns mean at slow, SRAM advances 0.575 to
                 0.973 ns, band clock pins -0.075 to -0.020 ns of balance
                 at slow: PASS

Flat timing on R33b's sign-off outputs (four threads) reads the top's own
miss and nothing else::

    func     slow     -0.054    -0.054     0.040     0.000       0 propagated
    func     fast      2.369     0.000     0.035     0.000       0 propagated
    capture  slow     23.084     0.000     0.040     0.000       0 propagated
    capture  fast     27.217     0.000     0.035     0.000       0 propagated

(shift reads as capture.) ``make handoff`` was run on R32's band (5
minutes, 220 MB) and R33b's top (4 minutes, 416 MB), two threads each.

Band kit-update ECO again
-------------------------

The ECO's timing and repair scripts now read the SDC after the SPEF, so
that their port budgets count from sign-off's reference registers (at the
band the choice had differed: ``u_carrier.g_lane[2].sample[5]`` before
the SPEF, ``u_replica.lfsr_a[20]`` after). ``make chm_band-eco`` reran
from the signed-off band of R32 on four threads, in 58 minutes::

    after the swaps: setup -0.49 ns, hold +0.04 ns, 13 slew violations
    after repair:    setup +0.07 ns, hold +0.05 ns, none left
    3,467 cells swapped, resized, moved or new; 8,886 nets routed again, 0 router markers
    banned cells: none in chm_band
    frozen: 3 macros, 312 pins, die and core compared, 0 differ

``signoff run -j 4 --release signoff/chm_band_eco.toml`` took 26
minutes and ended ``SIGNOFF PASS chm_band_eco: 31 passed; not
applicable: rebuilt, levels, faults``, its figures within the recorded
ones (record 16 of 16): setup +0.061 ns, hold +0.026 ns, 72.01 mW, cell
area 928,810 um2. A run may not both record and apply the release bars,
so ``runs/signoff.csv`` keeps E1's band ECO figures.

The ECO's global route and repair scripts changed after this band run
(below). Neither change acts on the band: its global route converged in
four rounds, and the new repair steps run only at the top or where
violations remain after the first repair, which at the band is none. The
band's ECO databases were therefore kept (``make -o`` on its
``repair.odb`` and ``groute.odb``).

Top kit-update ECO
------------------

The first try on R32's top (five threads, held to five cores) showed
three faults of the ECO scripts, each fixed before the run on R33b:

- ``eco/timing.tcl`` stopped on ``core_* in``, whose one port,
  ``core_rst_n``, has no hold path in the functional mode. A group of
  reset ports alone is now reported as a hold false path.
- The global route of 17,027 nets stopped after 50 rounds on GRT-0116:
  nine global cells by the code store's SRAM pins over capacity by 11
  tracks in all. The cap is now 100 rounds, and what is left is counted
  and left to the detailed router (0 left on R33b's ECO).
- The repair left 6 slew and 8 capacitance violations on routed wires
  that repair_design judges by their Steiner estimates. A second pass now
  sizes such drivers up or buffers them.

On R33b's top (``make chm_top-eco``, fourteen threads)::

    swaps: 20 buf_1, 3,090 inv_1 and 1,764 a22oi_1 replaced, 1,764 tie cells added
    after the swaps: setup -0.46 ns, hold -0.01 ns, 6 slew and 9 capacitance violations
    3 SRAM outputs above 90% of 64 fF buffered beside their pins
    after repair: setup +0.05 ns, hold +0.05 ns, 6 slew and 7 capacitance violations left
    7 drivers sized up, 3 given a buf_8: none left
    6,965 cells swapped, resized, moved or new; global route 0 cells over capacity

``make chm_top-eco`` then took::

    swap, timing and repair 10 min, global route 16 min (63 extra rounds)
    detailed route 49 min with two antenna rounds, 0 router markers
    no net extracted in pieces, so mend routed nothing; finish 2 min
    banned cells: none in chm_top
    frozen: 9 macros, 325 pins, die and core compared, 0 differ

The ECO's own extraction of its final database (``eco_final.rpt``)
reads::

    setup WNS (slow)   -16.129 ns   TNS -1,084.7 ns
    hold WNS (fast)     -0.032 ns
    699 slew and 158 capacitance violations (worst 14.5 ns of slew, 2.31 pF)
    cells 471,125, cell area 1,157,159 um2

    group              pins  setup slow  hold fast
    band code_* in      264     -6.795     0.467
    band code_* out      48    -16.129     0.151
    band epoch_* in      76     -0.803     0.612
    obs_* in              1     -0.169     0.276

The violations sit on nets by the code store. ``net13343``, one of them,
runs from a buffer at the west mouth of the bank 2 and 3 channel to three
gates 600 to 960 um east; its routed length in the ECO database is 4.5
times that in R33b's, and it extracts at 1.97 pF. The global route of
the 17,027 nets that the ECO takes off (the nets of every swapped or
repaired cell, and every port and macro-pin net) needed 63 extra rounds
to clear the congestion by the SRAMs, and cleared it by sending nets
round it; the ECO has no repair on its routes after that. The first try
on R32's top had stopped at this point with 11 tracks over after 50
rounds.

So that ECO top is not signed off, and no ``chm_top_eco`` sign-off run
was made on it: a run would report the same misses. Flat timing across
the ECO levels reads that run's outputs and was not run. ``make
handoff-eco`` was run on both ECO databases to try the target; the top's
views are those of this failing database. Three ways on are open, none
tried at first: route the ECO's nets with the incremental global route
that the routed rounds use (R21 found it slow at 14,303 nets), keep the
wires of port and macro-pin nets whose pins did not change, so that fewer
nets compete for the channels, or add the routed rounds' repair on the
ECO's extracted routes.

The global route's resources point at a fourth cause. It derated
Metal2 and Metal3 by the flow's adjustments for the top (0.30, and 0.15
above), which reserve room for detailed routing, on top of the tracks that
the kept wires hold (Metal2 1,060,769 of 1,601,515 left). In the code
store's channels, where kept wires are dense, that left too little. A
second try ran in a scratch build from R33's repair database,
with ``eco/groute.tcl`` setting the adjustment to 0.05 on every layer
after the flow's (commit d00f347 sets it so at the top only, which gives
the top the same session)::

    global route 1 min 40 s, 12 extra rounds, 0 global cells over capacity
    first detailed route, extracted by eco/timing.tcl by hand:
      setup -0.298 ns (TNS -0.625 ns) at slow, hold +0.031 ns at fast
      7 slew and 7 capacitance violations
      band code_* in -0.057 ns, band code_* out +0.344 ns, obs_* in -0.143 ns

After its three antenna rounds (0 router markers, one net still over the
antenna ratio in the router's own check), the ECO's extraction of the
routed database (``routed.rpt``) reads::

    setup -0.328 ns (TNS -0.625 ns) at slow, hold +0.025 ns at fast
    5 slew and 6 capacitance violations, no net extracted in pieces
    band code_* in -0.054 ns, band code_* out +0.384 ns, obs_* in -0.136 ns

The detours are gone; what is left is a few tenths of a nanosecond and
eleven electrical violations on the ECO's routes, for a repair on those
routes (the routed rounds' kind) to take. The try's mend, finish and
sign-off run were not made in this session.
