============================================
R10 Band with timing-driven global placement
============================================

Global placement of the band ran timing driven, with five threads and
three reweighting points (64, 49 and 29% overflow), in two trials. Without
ABC's buffers it finished in minutes, where R04 had stopped it after 17.8
minutes.

In trial a the resizer's changes were kept (the tool's default below 100%
overflow). Each timing step ran repair_design and then stripped and
rebuffered every net for timing, and placement carried on with those
buffers::

    [INFO GPL-0100] Timing-driven iteration 1/3, virtual: false.
    [INFO RSZ-0038] Inserted 5085 buffers in 1024 nets.
    [INFO GPL-0107] Timing-driven: repair_design delta area: 77993.148 um^2 (+8.11%)

Only 4 endpoints failed before repair (-0.155 ns), and the band placed at
+0.121 ns. The buffers, however, are in the global placement's database,
and its floorplan check fails::

    FAIL  utilization            55.0% of 1432681 um2 (target 52 +- 1)

In trial b the changes were virtual (``-keep_resize_below_overflow 0``),
so the database holds the synthesized netlist. Placement took 497 s
against 43 s, and the detailed stage started its repair from much the
same state as R09 (-4.053 ns, 547 failing endpoints). Its repair strung
one rebuffer chain of 35 cells within 18 um, which the chain removal took
out.

Net weights alone do not help this band. What helped in trial a was the
timing-driven rebuffering of every net, so that step moves to the detailed
stage in R11, and global placement stays as it was.

The figures of R09 and the two trials are these, with the failing
endpoints before repair and the global placement time.

=======  ========  ========  ========  ======  ===========  ===========  ======
Run      WNS (ns)  TNS (ns)  Hold      Cells   Utilization  Before       Placer
=======  ========  ========  ========  ======  ===========  ===========  ======
R09      +0.021    0.000     +0.091    43,360  56.4%        -3.976, 656  43 s
a        +0.121    0.000     +0.091    42,712  55.1%        -0.155, 4    311 s
b        +0.006    0.000     +0.092    43,359  56.4%        -4.053, 547  497 s
=======  ========  ========  ========  ======  ===========  ===========  ======
