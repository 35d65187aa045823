=======================================
R29 Sign-off build repeated from empty
=======================================

R29 is ``make -j2 signoff`` from an empty ``build/`` at commit 2f03d4a, on
a machine that had replaced the one of R28, with the same pinned thread
counts. The commits that followed during the run changed the forced core
reset runs, their runner and documents, none of them an input of a stage.

Band
----

The band took::

    synth 164 s, floorplan to pdn 8 s, place_global 38 s, place_detail 174 s
    cts 258 s, route_global 186 s, route_detail 1,199 s, route_eco 908 s
    final 139 s, views 56 + 55 + 46 s

Its final stage read +0.327 ns setup and +0.035 ns hold, and its full
``signoff run`` with ``--record`` ended in SIGNOFF PASS with 29 checks
passed and every figure equal to R28's, so ``runs/signoff.csv`` did not
change. A build from an empty tree on another machine thus gives the same
band to the last figure::

    SIGNOFF PASS chm_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup +0.327 ns, hold +0.035 ns, power 71.44 mW, IR drop 0.104% (VSS) and 0.099% (VDD)
    clock latency 1.581 ns, port skew 0.215 ns, clock slew 97 ps at typical
    mutants 28 of 30 and 19 of 20 caught, lines 98.7% and branches 98.8% covered

The band's own checks on its final database pass: 16 of 16 scan chains
flushed (longest 428 flops), 7 of 7 control outputs known after reset,
starting utilization 52.4% and final 62.6%, every pin on the east edge,
and SRAM advances of 0.492 to 0.642 ns at slow.

Top
---

The top started once the band's views were written. Its stages took::

    synth 283 s, floorplan to pdn 14 s, place_global 297 s, place_detail 1,656 s
    cts 908 s, route_global 599 s

Placement took longer than in R28 (192 and 966 s), because the band's
sign-off run shared the machine with it, and ended at the same +0.190 ns
setup and +0.128 ns hold.

The tree held the top's ``core_clk`` registers back by one buffer and
padded the band pins to within 0.062 ns at slow, held the top's
``smp_clk`` registers back by nine buffers, because the smp_clk pins of
bands 2 and 3 arrived 0.70 and 0.78 ns after the top's registers with one,
and padded bands 0 and 1 by 7 and 5 buffers. It set the SRAM advances to
0.572 to 0.695 ns on its estimate. The stray-sink step buffered 74
registers that hung more than 300 um from the driver of their clock net.
After the tree the estimate read +0.073 ns setup and -0.834 ns hold (TNS
-90.2 ns), and hold repair stopped after 259 buffers with RSZ-0064. The
worst hold paths ran from gated observables entries, whose branch reached
its registers at 1.13 ns at fast, into the register tree at 2.27 ns, whose
branch nets to some leaf buffers carried 0.7 to 0.8 ns of slew on the
placement estimate. Global route read only -0.195 ns hold before its
repair and +0.032 ns after it (161 buffers), so the tree's hold figure was
an estimate of long clock wires that the routes did not bear out.

Global route ended with no overflow at -0.895 ns setup (TNS -11.4 ns),
on the observables output registers (``u_observables.lost_new_q[2]``,
``obs_tdata``, ``read_ptr``) and ``u_time_base.epoch_due`` (-0.38 ns).

Detailed route took 6,034 s (R27: 2,942 s), with three antenna rounds
after the first route (114, then 17 nets) and the helper sessions of the
band's ECO on the same machine. It ended with no router marker and no
antenna violation.

The first routed round (``route_eco``, 4,518 s) read -1.26 ns setup and
-0.30 ns hold on the extracted routes. Its hook held the top's ``smp_clk``
tree back by two more buffers (band pins up to 0.164 ns late, then 0.071
ns), and its padding then put every band clock pin within 0.09 ns of
balance at slow::

    core_clk band balance at slow after 0 held back: -0.194 -0.279 -0.250 -0.206 ns
    smp_clk band balance at slow after 2 held back: -0.173 -0.254 -0.266 -0.022 ns
    route_eco: 24 detour drivers buffered
    route_eco: 48 SRAM pins buffered at their channel mouths

Repair then took setup from -0.914 to +0.021 ns on its estimate (15
buffers removed, 43 cells resized, 12 buffers, 8 pin swaps; endpoint
``u_observables.read_ptr[4]``) and hold to +0.050 ns (194 buffers), and
every net was routed again. The route ended with no marker, but the three
antenna rounds left 3 of 127 nets over the ratio (127, 13, 6, 3).

The second round (``route_mend``) read the first round's routes at -0.51
ns setup and -0.11 ns hold, with slew over the limit on 26 pins, among
them the tracking state SRAM's ``A_DIN[32]`` (1.33 ns against 0.60 ns)
and address pins of code-store banks 2 and 3 (up to 0.94 ns). It was
running when this record was written, so R29's top has no final database
and no sign-off run yet. Its stages are kept by digest, and the next
``make signoff`` goes on from the routed repair.

Before and after
----------------

The table below compares the top's stages with R27, the last top that was
built through its final stage.

=======================  ================  ==============
Figure                   R27               R29
=======================  ================  ==============
Placement setup / hold   +0.155 / +0.062   +0.190 / +0.128
Tree setup / hold        -0.263 / +0.008   +0.073 / -0.834
Global route setup       -0.686            -0.895
First routed read        -2.25 / ..        -1.26 / -0.30
Second routed read       -0.85 / -0.14     -0.51 / -0.11
Smp_clk band pins        +0.188 late       within 0.09 ns
Stray register sinks     64 unbuffered     74 buffered
Antenna rounds, round 1  2                 3, 3 nets left
=======================  ================  ==============

Not run in R29: the top's final stage, its sign-off run, flat timing, the
top's own checks and the top picture, which stays that of R27.
