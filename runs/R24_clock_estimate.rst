=========================================
R24 Clock estimate and routed repair trials
=========================================

Run R23 left the top's routed registers 0.33 to 0.64 ns later against the
band clock pins than its tree had balanced them, and flat timing missed
hold by up to 0.45 ns. This record compares the tree's estimate with the
extracted routes on R23's own databases (commit 1ddd34f) and tries the
fixes on them before the next build.

Clock estimate
--------------

The tree stage estimated clock wires with Metal4's layer values
(``set_wire_rc -clock -layer Metal4``), 0.63 ohm and 0.166 fF per um. Every
later stage used the kit's correlated values, 2.49 ohm and 0.145 fF per um.
The mean arrival of ``core_clk`` at the top's 7,547 register clock pins,
at slow, read::

    tree stage, Metal4 values (R23 tree log)           2.504 ns
    R23 tree database, correlated values               2.918 ns
    R23 final database, extracted routes               2.884 ns

Per register, the extracted arrival differs from the correlated estimate by
-0.035 ns on average (-1.03 to +0.46 ns). The largest growth is on a few
leaf buffers whose nets detour round a macro (0.5 pF on
``clkbuf_leaf_170_core_clk_regs``). The tree's own estimate, not the
routes, caused the 0.4 ns: the band pins were balanced against registers
that the tree saw 0.4 ns early. The tree stage now uses the correlated
values (``flow/tcl/cts.tcl``).

The tree stage run again on R23's placed top (four threads) with that
change read a mean of 2.369 ns before the band pins were hung, held the
register tree back by two buffers, and ended with the clock report below
(slow)::

    core_clk mean 2.748 ns, port registers 2.518 to 3.186 ns
    band core_clk pins -0.093 to -0.001 ns against the band's 1.315 ns
    band smp_clk pins -0.095 to +0.025 ns against the band's 0.835 ns
    SRAM advance 0.501 to 0.574 ns
    hold buffers 2,656 (R23: 353)

The hold repair is larger because the tree now sees the skew that R23 met
only after routing.

Worst flat hold path
--------------------

R23's worst flat hold path, capture mode at slow, is the removal check
from ``core_rst_n`` to ``u_core_reset.stage2``. The same path in the top's
own sign-off run is compared below, stage by stage (ns)::

    stage                                   top's own run   flat run
    input external delay (mean arrival)     2.775           2.237
    core_rst_n (in)                         0.012           0.012
    input2529 (sg13g2_buf_4)                0.276           0.276
    wire to RESET_B                         0.054           0.054
    capture clock at stage2/CLK             3.250           3.250
    removal time and uncertainty            -0.220          -0.220
    slack                                   +0.088          -0.450

Only the reference of the input budget differs. Both runs count the port
budget from the mean arrival of ``core_clk`` at the registers they see. The
top's own run sees only the top's registers. The flat run also sees the
bands' 25,900 registers, which arrive earlier (band pin plus the band's own
tree) and pull the mean 0.54 ns earlier, because the band pins were
balanced against top registers that the tree's estimate put 0.41 ns early. With the
band pins in balance on the extracted routes, both references agree.

Observables clock roots
-----------------------

Below each observables clock gate the tree builder left its 16 leaf
buffers on the root buffer, since no branch reached its buffer distance of
300 um. The tree stage now splits the loads of every clock driver with
more than 8 by position and gives each part its own buffer. On R23's tree
this added 8 buffers on four roots, and no clock net drives more than 8.

Routed repair
-------------

Each routed repair of R23 read the nets of its new and resized cells
without parasitics (EST-0027). The trials on the band's routed database
of R18 gave::

    estimate_parasitics -global_routing, then SPEF      EST-0104 at insert_buffer
    global routes in memory, SPEF, routed source          SIGFPE in legalCellPos (insert_buffer)
    the same with one legalization first                  RSZ-0074 in repair_design
    the same without our own incremental route            RSZ-0074 in repair_design
    SPEF, then the placement source                       repairs complete, no EST-0027

The routed source fails on a net whose global route reaches one of its
three pins (``net7901``), although a global route alone gives it complete
guides. The repair therefore sets the placement source once the SPEF is
read: every net keeps its extracted parasitics until a repair touches it,
and a touched net is estimated from its Steiner tree, not from a global
route as planned. This stays open.

On R23's routed top (four threads, stopped before routing) the first
round with the new steps read setup -0.91 ns and hold -0.25 ns, padded the
band clock pins (3 to 5 buffers on each ``core_clk`` pin), buffered 20
detour drivers and 26 SRAM pins at their channel mouths, and ended at
+0.05 ns setup and hold with 43 design-repair and 101 hold buffers.
