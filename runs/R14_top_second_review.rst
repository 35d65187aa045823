============================================
R14 Top placed with the second review's RTL
============================================

The top was synthesized and placed at commit a8fcf77 on the views of the
R13 band, with the RTL of the second review (the relayed sample count, the
clear on every enabled commit, the unsigned code loop and the observables'
block-number check) and the placement stages of R13, which leave
``scan_en`` and ``test_mode`` free. The die follows the R13 band: 4323.84
x 3088.26 um. The rebuffering step replaced 15,374 buffers by 7,757, and
no rebuffer chain was left::

    setup WNS (slow)                0.109 ns
    setup TNS (slow)                0.000 ns
    hold WNS (fast)                 0.169 ns
    cells                           47882
    flip-flops                       7531
    utilization                      23.9 %

    u_time_base.pps_due/D                    7.88   7.77   0.11 (MET)
    u_time_base.epoch_next[47]/D             7.91   7.58   0.33 (MET)

The floorplan and scan target check passes on its global placement::

    PASS  outline                die 4323.84 x 3088.26 um, aspect 1.400 (1.4), bands of a column 40.00 and 40.00 um apart (40)
    PASS  keep-out               540.48 um square: 0 cells, 0 wires below TopMetal2, blockage missing on {}
    PASS  pin sides              323 pins, samples west, the rest south; wrong:
    PASS  scan chains            7531 of 7531 flops, longest 411 (at most 500, one domain each); faults:

The worst path is the time base's PPS compare, a 48-bit modulo
comparison, as in R12. The detailed stage took 1,840 s on five threads.

========  ========  ========  ========  ======  ===========
Run       WNS (ns)  TNS (ns)  Hold      Cells   Utilization
========  ========  ========  ========  ======  ===========
R06       -0.215    -0.215    +0.168    53,614  20.1%
R12       +0.073    0.000     +0.154    46,683  23.6%
R14       +0.109    0.000     +0.169    47,882  23.9%
========  ========  ========  ========  ======  ===========

Not done: clock trees, routing and extraction, so hold is with ideal clocks
and the SRAM clocks 0.5 ns early.
