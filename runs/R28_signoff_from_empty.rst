=====================================
R28 Sign-off build from an empty tree
=====================================

R28 was the first ``make -j2 signoff`` from an empty ``build/`` with the
thread count of every stage pinned (eight for the band, fourteen for the
top). It started at commit 8e8fecd. The commits that followed during the
run (the time base's due compares, the top's tree and routed repair hooks
and the SRAM margin buffers) changed only inputs of stages that had not yet
started, and every stage reads its inputs when it starts, so the run is
that of commit 2f03d4a. R29 repeats it from an empty tree on that commit.

The band took::

    route_detail 1,500 s, route_eco 1,007 s, final 111 s, views 54 + 42 + 41 s

The band's final stage read +0.327 ns setup at slow and +0.035 ns hold at
fast. Its full ``signoff run`` with ``--record`` ended in SIGNOFF PASS with
29 checks passed, the lock compared among them. Its figures are in
``runs/signoff.csv``::

    setup +0.327 ns (slow), hold +0.035 ns (worst corner), 0 DRC markers
    power 71.44 mW (typical, workload run), IR drop 0.104% (1.245 mV)
    clock latency 1.581 ns, skew 0.342 ns, port skew 0.215 ns, clock slew 97 ps
    cells 81,854 synthesized (38,175 logic), cell area 913,853 um2, utilization 64.4%
    insertion core_clk 1.250 / 0.845 / 0.611 ns, smp_clk 0.903 / 0.599 / 0.431 ns (slow / typ / fast)

The band's setup margin is +0.327 ns against R26's +0.011 ns. The band's
RTL changed between the two (the start flag, commit b46ee18), so the two
runs placed and routed different netlists, and the cause of the larger
margin was not traced.

The top took 271 s to synthesize, 192 s to place globally and 966 s to
place in detail, and ended placement at +0.190 ns setup and +0.128 ns hold
with 8,791 flops and 52,451 cells. Its tree stage was running when the
machine was shut down. No top stage after placement, and no top sign-off
run, has a result from R28.
