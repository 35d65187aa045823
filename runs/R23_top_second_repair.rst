=====================================
R23 Top with a second routed repair
=====================================

The top's first routed repair (R22) repaired on the routes of its first
detailed route and then routed every net again, and the new routes gave
some weak drivers longer wires than the repair had read: the final
extraction read setup -0.983 ns and hold -0.143 ns where the repair had
left +0.054 ns and +0.050 ns. A second round, ``route_mend``, now runs
the same repair on the extracted routes of the first round's result and
routes again only the nets on new, resized or moved cells, the nets on
the SRAM and band pins and the level's ports (4,500 nets), with the
cells that it left alone locked (commit 1ddd34f, eight threads, 1,766 s)::

    extracted                     setup -0.98 ns, hold -0.14 ns
    detour drivers buffered       19
    design repair                 48 buffers, 13 cells resized
    setup repair                  -0.983 -> +0.052 ns (13 resized, 31 pin swaps)
    hold repair                   713 buffers, +0.050 ns
    cells locked / legalized      54,386 / 806 (199.3 um at most)
    detailed route                12,070 violations -> 0, antenna rounds 27 -> 2 -> 0 nets
    wire length                   5,631,846 um, 427,112 vias

The incremental global route of 4,500 nets ended in minutes, against the
14,303 nets of R21's first attempt that had not ended in 95 minutes.

The final stage's extraction read setup -0.714 ns and hold +0.037 ns. The
worst setup path runs from ``u_apb.epoch_period[1]`` through the 48-bit
epoch sum of ``u_time_base`` (about 40 gates) to ``epoch_next[42]``, with
its launch clocked 0.35 ns after its capture. The repair had read it met,
because the nets of its new and resized cells carry no parasitics until
they are routed again (EST-0027), and the nets on the SRAM and band pins,
clocks among them, are routed again too.

Sign-off and flat timing
------------------------

The full ``signoff run`` with ``--record`` (commit 1ddd34f, fourteen jobs,
26 minutes) ends in SIGNOFF OPEN: 26 checks pass, and macros, slack,
clocks and electrical are open, each with its row in ``signoff/pending``::

    PASS  drc          3 of 3 items passed (main rules; band and kit SRAMs as black boxes)
    PASS  lvs          12 of 12 items passed
    PASS  antenna      (the three nets of R22 are gone)
    PASS  ir           VDD 0.098 %, VSS 0.154 % (1.85 mV)
    PASS  power        363.80 mW (typical, the bands at 71.57 mW each from their own run)
    OPEN  slack        setup -0.714 ns (slow, 36 endpoints), hold -0.029 ns (fast, 4), removal -0.067 ns
    OPEN  electrical   slew 1.387 ns on bank 2's A_MEN (19 pins), capacitance 306.6 fF, fanout 16
    OPEN  clocks       core_clk port skew 0.558 ns; clock slew 513 ps at typical (14 pins)
    OPEN  macros       the band's LEF in the database differs from the hand-off LEF

The layout check on the final top (``make check-layout-chm_top
CHECK_STAGE=final``) passes every target: outline 4784.16 x 3417.12 um
(1.400), both channels 40.00 um (84 and 0 cells), 0 cells and 0 shapes
below TopMetal2 in the keep-out, pin sides as planned, and IR drop of
0.154% at the top and 0.098% in the band against 1.5% each. Scan flush (84
of 84 chains) and the four-state reset (5 of 5 control outputs known) pass
on the final netlist. The clock report reads as in R22 (core_clk 2.921 ns mean at slow,
band core_clk pins 0.332 to 0.642 ns early, SRAMs 0.628 to 1.141 ns early).

Flat timing (``make flat-timing``, two threads)::

    mode     corner setup_wns setup_tns  hold_wns  hold_tns
    func     slow     -0.714   -12.553    -0.378    -2.406
    func     fast      2.500     0.000    -0.356   -34.074
    capture  slow     22.469     0.000    -0.450    -3.548
    capture  fast     27.063     0.000    -0.394   -37.120
    shift    slow     22.469     0.000    -0.450    -3.548
    shift    fast     27.063     0.000    -0.394   -37.125

Not done: the epoch sum's depth, the observables' gated clock roots (16
loads each), the band abstract in the top's database (the placement view),
the early band clock pins after routing and the SRAM pin slews of banks 2
and 3 remain, each in ``signoff/pending``.
