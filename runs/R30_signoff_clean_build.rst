===================================
R30 Sign-off build on a new machine
===================================

R30 is ``make -j2 signoff`` from an empty ``build/`` at commit 21d1ec0, on
a machine that had replaced the one of R29, with the same pinned thread
counts. The stages of the main levels ran on cores 0 to 13 from the band's
final stage on; the band's kit-update ECO (``make chm_band-eco``, four
threads) ran beside them on core 14 alone, so that it took no core from
the top's fourteen routing threads.

Band
----

The band took::

    synth 180 s, floorplan to pdn 8 s, place_global 29 s, place_detail 126 s
    cts 170 s, route_global 146 s, route_detail 1,183 s, route_eco 857 s
    final 108 s, views 44 + 56 + 49 s

Its final stage read +0.327 ns setup and +0.035 ns hold, and its sign-off
run with ``--record`` ended in SIGNOFF PASS with 29 checks passed and
every recorded figure equal to R28's and R29's, so ``runs/signoff.csv``
did not change::

    SIGNOFF PASS chm_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

The top started once the band's views were written. Its stages took::

    synth 287 s, floorplan to pdn 11 s, place_global 196 s, place_detail 1,579 s

Placement ended at +0.190 ns setup and +0.128 ns hold, as in R28 and R29.

The tree and global route repeated R29 to the figure::

    cts 652 s: core_clk held back 1, smp_clk held back 9, 74 stray sinks buffered
               SRAM advances 0.572 to 0.695 ns on the estimate
               setup +0.073 ns, hold -0.834 ns (RSZ-0064, placement estimate of long clock wires)
    route_global 410 s: 0 overflow, setup -0.895 ns (TNS -11.40 ns), hold +0.032 ns

Detailed routing took 4,805 s with the machine to itself, against 6,034 s
in R29 (shared with the band ECO's helper sessions) and 2,942 s in R27:
the first route took 23 minutes, and two antenna rounds (114, then 17
nets) the rest, each of them running the router's passes again over the
whole top. It ended with no marker and no antenna
violation.

The first routed round (``route_eco``, 3,774 s against R29's 4,518 s)
read the same -1.26 ns setup and -0.30 ns hold on the extracted routes as
R29, held the top's smp_clk tree back by two more buffers, padded every
band clock pin to within 0.09 ns at slow, buffered 24 detour drivers and
48 SRAM pins at their channel mouths, and repaired setup to +0.021 ns and
hold to +0.050 ns on its estimate (194 hold buffers). Its full route ended
with no marker; the three antenna rounds (127, 13, 6) left 3 nets over
the ratio, as in R29.

The second round (``route_mend``, 1,505 s) read the first round's routes
at -0.51 ns setup and -0.11 ns hold, as in R29, buffered 15 detour
drivers and 30 SRAM pins at their channel mouths, repaired setup to
+0.053 ns and hold to +0.050 ns on its estimate (36 hold buffers), and
routed 3,858 nets again. Its antenna rounds (23, 2, 1) left one net over
the ratio. The third round (``route_ports``, shift mode, 1,116 s) started
at +0.01 ns hold with 15 slew misses in that mode, buffered 9 SRAM pins,
added 21 hold buffers, routed 3,205 nets again and ended with no router
marker and no antenna violation.

Final stage
-----------

The final stage (extracted by the flow) read::

    setup WNS (slow)  -0.211 ns   TNS -0.344 ns   (4 endpoints)
    hold WNS (fast)   +0.034 ns
    cells 470,201 (fillers included), flip-flops 8,791, cell area 1,125,490 um2

    u_time_base.epoch_due/D            -0.21 ns   from u_time_base.time_count[2]
    u_observables.obs_tdata[16]/D      -0.08 ns   from the obs_tready port
    u_observables.obs_tdata[10]/D      -0.04 ns
    u_observables.lost_new_q[2]/D      -0.01 ns

The worst path shows two causes, each read from the path report and the
stage databases:

* Hold buffers from the tree stage. ``time_count[2]`` drives a string of
  eleven ``sg13g2_buf_2`` hold buffers (1.29 ns at slow) before the
  compare's prefix tree, and four more sit inside it: fifteen on the path.
  Ten of them were looked up in each stage's database, and all ten are
  already in ``cts.odb``: the tree stage repaired hold to a figure
  of -0.834 ns that came from its placement estimate of long clock wires,
  and global route, which read only -0.195 ns before its own repair,
  took none of them out. The path launches 0.41 ns after its capture
  (3.061 against 2.653 ns of clock network delay), so the hold buffers
  sit on a path that also carries adverse skew.
* A weak driver on a route longer than its estimate. At the end of the
  path an ``sg13g2_nand3_1`` drives 78 fF with 1.09 ns of slew (1.04 ns
  of delay). The second round had read this path met on its Steiner
  estimate of the nets that it changed, and the third round repairs only
  in the shift mode.

The next attempt on this class takes the tree stage's hold repair off the
placement estimate (repair hold first at global route, where the clock
wires are routed), and lets the last functional round repair slew and
setup on the routes that the shift round leaves.

Sign-off run
------------

The top's ``signoff run -j 14 --record`` started once the final stage and
the feed-point table (equal to the committed one) were written. The
working tree was then at commit 8d75167, whose changes (the ECO levels in
``make signoff`` and the top's pending rows taken out) touch no stage
input. The run took about 21 minutes and ended::

    SIGNOFF FAIL chm_top (not signed off): 27 passed; failed: parasitics, slack, clocks;
      not applicable: frozen, rebuilt, faults, record

    FAIL  parasitics  net13998 has no or partial parasitics at slow, typical and fast
    FAIL  slack       setup -0.211 ns func slow, time_count[2] to epoch_due, 2 of 18,728 endpoints
                      hold -0.140 ns at fast (-0.092 ns at typical) in func, capture and shift,
                      scan_in[68] to g_arbiter[2].u_arbiter.spare[152]/SCD, 3 endpoints
    FAIL  clocks      core_clk port skew 0.583 ns at slow (at most 0.5),
                      u_time_base.epoch_sample[7] clocked at 3.409 ns against a mean of 2.826 ns
    PASS  electrical, antenna, macros, drc (main rules, 0 markers), lvs, ir, levels,
          power, crossings, equiv, gatesim, mutants, coverage and the rest

Its recorded figures are in ``runs/signoff.csv``: setup -0.211 ns, hold
-0.140 ns, 379.42 mW at typical (each band at the 71.44 mW of its own
run), IR drop 0.187% on VDD (2.25 mV) and 0.131% on VSS, clock slew 91 ps
at typical, 0 DRC markers, cell area 1,125,490 um2, wire 6.32 m.

``net13998`` is the net of ``place14019``, a buffer of the placement
repair, to five gates and two buffers. It has a wire in
``route_mend.odb``, ``route_ports.odb`` and ``final.odb``; that wire
extracts in pieces, so a segment is open. The ECO's mend step lists such
nets from its extraction (``routed_partial.txt``) and routes them again;
the top's own rounds have no such step.

The three misses of R27's run that its changes were made for now pass:
clock slew is 91 ps at typical (450 ps on 16 observables pins in R27),
every SRAM pin is within its slew and capacitance limits, and no net
breaks the antenna rule.

Own checks
----------

Run on the final databases while and after the sign-off runs (the
``own-checks`` target of ``make signoff`` repeats them)::

    scan flush   band 16 of 16 chains (longest 428), top 84 of 84 (longest 481): PASS
    reset        band 7 of 7 control outputs known, top 5 of 5: PASS
    layout       band start 52.4%, final 62.6%, pins east, IR 0.104%: PASS
                 top 15.1% at global placement, 17.6% final, outline 1.400, channels
                 40.00 um (93 and 1 cells), keep-out empty, pin sides, IR 0.187%: PASS
    clock report band core_clk 1.581 ns at slow, SRAM advances 0.492 to 0.642 ns: PASS
                 top core_clk 2.826 ns mean at slow, smp_clk 2.515 ns,
                 SRAM advances 0.576 to 0.972 ns at slow,
                 band clock pins -0.077 to -0.017 ns of balance at slow: PASS
    bench-skew, bench-wrap, time-base-equiv on the RTL: PASS

Flat timing
-----------

``scripts/flat_timing.sh`` on both levels' sign-off netlists and SPEF
(reports outside ``build/flat_timing``, four threads; the ``own-checks``
target of ``make signoff`` runs it again)::

    mode     corner setup_wns setup_tns  hold_wns  hold_tns unannot clocks
    func     slow     -0.211    -0.226    -0.125    -0.125       0 propagated
    func     fast      2.559     0.000    -0.293   -13.927       0 propagated
    capture  slow     23.888     0.000    -0.125    -0.125       0 propagated
    capture  fast     27.527     0.000    -0.293   -14.373       0 propagated
    shift    slow     23.888     0.000    -0.125    -0.125       0 propagated
    shift    fast     27.527     0.000    -0.293   -14.377       0 propagated
    flat_timing: FAIL: 6 of 6 mode and corner rows miss timing or annotation

The run of the ``own-checks`` target gave the same rows. The hold misses at fast lie on ``scan_in`` port paths into the arbiters
(``scan_in[68]`` to ``g_arbiter[2].u_arbiter.spare[152]`` SCD, -0.29 ns),
the arbiters' band response registers (``rsp_valid``, ``rsp_data``, -0.10
to -0.20 ns), ``u_observables.obs_tvalid`` (-0.21 ns) and code-store bank
1's ``A_ADDR`` (-0.11 to -0.14 ns). The top's own run, which times the
bands by their Liberty views, reads -0.140 ns on three endpoints only, so
flat timing finds up to 0.20 ns more hold miss on the band response paths
and 0.15 ns more on ``scan_in[68]``.
Those paths were not compared stage by stage in this run.
