============================================================
R16 Band clock tree and global route from the R13 placement
============================================================

The stages of R15 were run on the current band (the R13 placement at
commit a8fcf77) with the flow of commit 908b336, three threads:
``make -o chm_band-place_detail chm_band-route``. The clock tree took 356 s
and global route 348 s. Detailed routing was still running when this
record was written, so no routed or extracted figure exists for this
placement yet.

After the tree, with propagated clocks and placement parasitics::

    setup WNS (slow)                0.721 ns
    hold WNS (fast)                 0.027 ns
    cells                           48968
    utilization                      62.6 %

The clock report (``make check-clocks-chm_band``) gives the insertion
delay and the SRAM advance::

    clock      corner  mean (ns)   min (ns)   max (ns)    ports  port spread    from mean
    core_clk   slow        1.617      1.454      1.768      265        0.032        0.029
    smp_clk    slow        1.078      1.031      1.127        7        0.034        0.034

    SRAM clock pin                     corner  beside (ns)   pin (ns)  advance (ns) registers
    u_ring.u_sram.u_macro/A_CLK        slow          1.087      0.569         0.518       33
    u_ring.u_sram.u_macro/B_CLK        slow          1.608      1.139         0.468       33
    u_state.u_macro/A_CLK              slow          1.618      1.081         0.537      138
    u_sums.u_macro/A_CLK               slow          1.622      1.132         0.490      139

Global route on Metal1 to Metal5 left no overflow (Metal2 at 64.5%,
Metal3 at 55.6%, 4,039,675 um of wire, 439,884 vias), and after its repair::

    setup WNS (slow)                0.052 ns
    hold WNS (fast)                 0.026 ns
    cells                           49310
    utilization                      62.8 %

==============  ========  ========  ========  ======  ===========
Stage           WNS (ns)  TNS (ns)  Hold      Cells   Utilization
==============  ========  ========  ========  ======  ===========
R15 tree        -1.018    -30.98    +0.020    ..      57.4%
R15 route       -1.898    -68.87    +0.010    ..      ..
R16 tree        +0.721    0.000     +0.027    48,968  62.6%
R16 route       +0.052    0.000     +0.026    49,310  62.8%
==============  ========  ========  ========  ======  ===========

The insertion delay of ``core_clk`` (1.617 ns at slow) still misses the
specification's 1.0 ns, and every SRAM is clocked at least 0.468 ns early
at slow, above the 0.45 ns floor of finding B6. Not done: detailed route,
extraction, the routed views and a sign-off run of this placement.
