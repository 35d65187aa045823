=========================================
R32 Sign-off build from an empty build
=========================================

R32 is ``make -j2 signoff`` from an empty ``build/`` at commit 1dc4916,
on a machine that had replaced the one of R31, so that no stage database
of R30 or R31 was left. Every stage ran on its pinned thread count. While
band work and top stages ran side by side, the band's process trees were
held to cores 12 to 14 and the top's to cores 0 to 11; the top had all
fifteen cores otherwise. A CI run (three threads, cores 12 to 14) ran
beside the band's first stages.

Band
----

The band took::

    synth 128 s, floorplan to pdn 6 s, place_global 25 s, place_detail 115 s
    cts 141 s, route_global 123 s, route_detail 1,062 s, route_eco 648 s
    final 80 s, views 33 + 30 + 29 s

Its final stage read +0.327 ns setup and +0.035 ns hold with 111,218
cells, as in R28 to R30. The sign-off run with ``--record`` took 2,724 s
on three cores and ended::

    SIGNOFF PASS chm_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote the same fourteen figures to ``runs/signoff.csv`` as R30 (setup
+0.327 ns, hold +0.035 ns, 71.437 mW, cell area 913,850 um2), so the
file did not change.

Band kit-update ECO
-------------------

``make chm_band-eco`` started from R32's signed-off band once its
sign-off run had ended, on four threads held to three cores, and took 79
minutes (detailed route 61 of them). It replaced the same 1,266
``sg13g2_inv_1`` and 1,089 ``sg13g2_a22oi_1`` as run E1 and ended with
E1's figures: setup +0.056 ns, hold +0.026 ns, 111,856 cells, cell area
928,755 um2. Its own checks printed::

    banned cells: none in chm_band
    frozen: 3 macros, 312 pins, die and core compared, 0 differ

Top
---

The top started once the band's views were written. Its stages took::

    synth 175 s, floorplan to pdn 8 s, place_global 153 s, place_detail 949 s
    cts 529 s, route_global 281 s, route_detail 3,595 s
    route_eco 2,983 s, route_mend 1,646 s, route_ports 1,233 s
    route_fix 2,060 s, route_fix2 1,347 s, final 195 s

Placement, the tree, global route and the three routed rounds repeated
R30 to the figure (global route setup -0.895 ns and hold +0.032 ns;
``route_eco`` read -1.26 ns and -0.30 ns on the extracted routes and
added 194 hold buffers). ``route_fix`` repeated the second run of R31:
it read setup -0.21 ns and hold -0.34 ns with the inputs' ``-min`` delays
lowered by 0.2 ns, moved ``u_time_base.epoch_offset[6]`` (+0.525 ns) and
``u_time_base.epoch_sample[7]`` (+0.583 ns) onto other leaves, which left
the worst core_clk port register at +0.375 ns of the mean at slow, added
146 hold buffers and ended with no router marker after two antenna
rounds. ``route_fix2`` read its routes at 0.00 ns setup and -0.15 ns hold
(inputs lowered), moved no register, since ``smp_data_q[8]`` at +0.490
ns still had no leaf within reach, and added 23 hold buffers.
It routed the changed nets again and ended with no router marker.

The final stage's own report reads setup -0.531 ns and hold +0.019 ns,
because ``finish.tcl`` reads the SDC before the SPEF and so counts the
port budgets from registers chosen on unextracted timing (R31). Sign-off
reads the SDC after the parasitics.

Sign-off run of the top
-----------------------

``signoff run -j 14 --record signoff/chm_top.toml`` started once the
final stage and the feed-point table (equal to the committed one) were
written, and took 22 minutes::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       33 of 33 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed   (590 main rules)
    SIGNOFF PASS chm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its recorded figures replace R30's top row in ``runs/signoff.csv``.

==========================  ==============  ==============
Figure                      R30 top         R32 top
==========================  ==============  ==============
Setup WNS, slow (ns)        -0.211          +0.046
Hold WNS, worst (ns)        -0.140          +0.050
Port skew, core_clk (ns)    0.583           0.373
Open nets                   1               0
Power, typical (mW)         379.42          379.44
IR drop VDD, VSS            0.187%, 0.131%  0.187%, 0.131%
Cell area (um2)             1,125,490       1,127,270
Mutants, all and control    28/30, 19/20    28/30, 18/20
Verdict                     SIGNOFF FAIL    SIGNOFF PASS
==========================  ==============  ==============

The top's mutant survivors are the observables buffer's clock gate
(survivor 14) and an arbiter's last-winner bit (survivor 28), as listed
in the README.

Own checks
----------

Run by hand on the final databases after the sign-off runs, since the
``own-checks`` target of ``make signoff`` comes only after the ECO
levels::

    scan flush   band 16 of 16 chains (longest 428), top 84 of 84: PASS
    reset        band 7 of 7 control outputs known, top 5 of 5: PASS
    layout       band start 52.4%, pins east, IR 0.104%: PASS
                 top outline 1.400, channels 40.00 um (119 and 1 cells),
                 keep-out empty, pin sides, IR 0.187% and 0.104%: PASS
    clock report band core_clk 1.581 ns at slow, SRAM advances 0.492 to 0.642 ns: PASS
                 top core_clk 2.823 ns, SRAM advances 0.576 to 0.970 ns,
                 band clock pins -0.096 to -0.015 ns of balance at slow: PASS

The late-pointer reset, count-move and time-base equivalence runs were
run by CI on this commit, not after the build.

Flat timing
-----------

``scripts/flat_timing.sh`` on both levels' sign-off outputs, four
threads::

    mode     corner setup_wns setup_tns  hold_wns  hold_tns unannot clocks
    func     slow      0.046     0.000     0.040     0.000       0 propagated
    func     fast      2.396     0.000     0.035     0.000       0 propagated
    capture  slow     23.745     0.000     0.040     0.000       0 propagated
    capture  fast     27.419     0.000    -0.023    -0.065       0 propagated
    shift    slow     23.745     0.000     0.040     0.000       0 propagated
    shift    fast     27.419     0.000    -0.023    -0.065       0 propagated
    flat_timing: FAIL: 2 of 6 mode and corner rows miss timing or annotation

The functional mode passes, and so does every band response path and
``scan_in[68]``, which missed by 0.039 ns on R31's first top. The misses
are removal checks from the ``core_rst_n`` port to the reset pins of
``u_apb.u_req_sync.q`` (-0.023 ns), ``g_arbiter[0].u_arbiter.spare[13]``,
``u_apb.orphan`` and ``u_core_reset.stage1`` and ``stage2`` (-0.01 ns),
in the test modes, where the port drives the reset pins directly. The
routed ECO rounds lower only the func mode's input ``-min`` delays for
the flat reference, so these paths kept the top's own margin and lost it
to the 0.08 ns lower reference of the flat run. The next attempt lowers
the reset port's minimum delay in the test modes too, in ``route_fix``.

Top kit-update ECO
------------------

``make chm_top-eco`` started after the top's sign-off run and stopped in
its first timing step (``eco/eco.mk``, ``signed_off.rpt``)::

    Error: timing.tcl, 138 port group core_* in has no timed path

This is the first run of the ECO on a routed top. The port group that
the step reports on has no path in that session, and the step stops,
as a report without its section must. It was not looked into further
in this run, so there is no ECO top, no ``chm_top_eco`` sign-off run
and no flat timing across the ECO levels.
