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
