=====================================
R18 Band with cut rows and route_eco
=====================================

The band was built again at commit b93520b from the R17 placement with the
fixes that R17 called for: rows cut around the SRAMs, and the ``route_eco``
stage between detailed routing and the final stage. Placement, tree and
global route came out cell for cell as in R17. The grid's Metal1 rails now
end 40 um clear of each SRAM.

``route_eco`` took three runs to work. The first extracted in the stage's
own session, which drops the router's patches, so the incremental route
began with 450,485 violations (126,568 of them Metal2 minimum area) and was
stopped. Extraction now runs in a session of its own. The second stopped on
DRT-1010 (diagonal wires read back on nets routed to off-grid pins of the
SRAMs and of the band's ports), so those nets are routed again too. The
third ran in 12 minutes::

    route_eco: 10 detour drivers buffered
    [INFO RSZ-0038] Inserted 10 buffers in 21 nets.
    [INFO RSZ-0032] Inserted 45 hold buffers.
    route_eco: 1707 nets to route again
    router markers: 0

The ``repair_design`` step alone, in an earlier run, had left 14 pins over
the slew limit (3.912 ns against 2.507 ns): it judges the detoured nets by
the straight line. Each driver over its limit after extraction now gets a
``sg13g2_buf_4`` beside it.

The full ``signoff run`` (``--record``, 8 jobs, 34 minutes) ended in
**SIGNOFF PASS chm_band: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record**. Its figures::

    setup WNS (slow, func)           +0.427 ns
    hold WNS (fast, func)            +0.051 ns   (slow +0.060 ns)
    DRC markers, router markers      0, 0 (main and extra rules)
    IR drop                          0.098 % (1.17 mV), limit 1.5 %
    power (workload, typical)        71.57 mW, 35.99 mW of it clock
    clock latency core_clk (slow)    1.649 ns, skew 0.310 ns, port skew 0.174 ns
    placed cells                     49,391 (38,285 logic cells in synthesis)
    wire length                      3,026,252 um, 379,438 vias

The clock report on the final database gives every SRAM 0.531 to 0.680 ns
of advance at slow and 0.247 to 0.355 ns at fast. On the final database the
project's own checks pass: the scan flush (16 of 16 chains at their
database length), the four-state reset run (7 of 7 control outputs known
in 14,348 samples after reset) and the layout targets (starting
utilization 52.4%, every pin on the east edge, IR drop within the band's
1.5% share).

===========  =========  =========  =======  ========  ======
Run          Setup      Hold       Slew     LVS       DRC
===========  =========  =========  =======  ========  ======
R17          +0.395     -0.023     12 pins  112,057   70,699
R18          +0.427     +0.051     0        0         0
===========  =========  =========  =======  ========  ======

The clock insertion delay of 1.649 ns still misses the specification's
1.0 ns. The top allows for it (run R19).
