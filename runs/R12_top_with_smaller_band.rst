================================
R12 Top placed with the R11 band
================================

The band's views were written from the R11 database, and the top was
synthesized and placed again on them. The band is now 1621.44 x 1220.94
um, so the die shrinks from 4943.04 x 3530.52 um to 4302.72 x 3073.14 um.
The top shares the detailed stage with the band, and was placed once with
it and once, in a separate copy, with the stage of R07. The floorplan and
scan target check passes on its global placement::

    PASS  outline                die 4302.72 x 3073.14 um, aspect 1.400 (1.4), bands of a column 40.00 and 40.00 um apart (40)
    PASS  keep-out               537.84 um square: 0 cells, 0 wires below TopMetal2
    PASS  scan chains            7563 of 7563 flops, longest 412 (at most 500, one domain each)

Most of the gain is the smaller die: with the detailed stage of R07 the
top already meets setup. The rebuffering step strips the top's 14,053
synthesized and repair buffers and puts back 6,340, which takes the stage
from 12 to 29 minutes::

    [INFO GPL-0101]    Iter: 1, overflow: 0.468, keep resizer changes at: 1, HPWL: 4960706441
        final |     -1.0% |   14053 |     6340 |         0

    u_time_base.pps_due/D           7.88    7.81    0.07 (MET)

The figures of R06 and of the two placements are these.

=========  ========  ========  ========  ======  ===========  =======
Run        WNS (ns)  TNS (ns)  Hold      Cells   Utilization  Stage
=========  ========  ========  ========  ======  ===========  =======
R06        -0.215    -0.215    +0.168    53,614  20.1%        7 min
R07 stage  +0.031    0.000     +0.154    53,621  25.7%        12 min
R12        +0.073    0.000     +0.154    46,683  23.6%        29 min
=========  ========  ========  ========  ======  ===========  =======

Slew, capacitance and fanout are not clean at the top with either stage:
besides ``scan_en`` (176 ns at its port, 7,579 scan-enable pins), 94 pins fail with this
stage (SRAM data inputs of the code store at 0.92 ns against their 0.60 ns
limit) and 75 with the stage of R07 (SRAM data outputs over 0.06 pF).
Detailed placement moves cells up to 417 um here (600 um with the stage of
R07), which undoes some of repair_design's work. This is left open.
