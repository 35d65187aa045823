=====================================
R08 Band placed without ABC's buffers
=====================================

At R07 the band held 43,023 buffers that ABC had left in the netlist
(29,853 of them sg13g2_buf_1), beside 36,848 logic cells and flops. They
took 35% of the cell area and sized the band at 1942.08 x 1409.94 um. The
band is now configured with ``REMOVE_ABC_BUFFERS = 1``, global placement
takes the buffers and the six delay cells out before it places, and
repair_design buffers the placed nets. The outline follows the cells that
are placed, so the band shrinks to 1621.44 x 1220.94 um and the die to
4302.72 x 3073.14 um::

    cells in netlist                           79871
    buffers left out                           43029
    cell area after scan                      742373 um2
    band width x height            1621.44 x 1220.94 um
    band start utilization                      51.8 %

    [INFO RSZ-0026] Removed 43029 buffers.
    [INFO RSZ-0038] Inserted 5449 buffers in 1303 nets.

The six delay cells were counted with the buffers after this run, which
leaves the outline unchanged. The floorplan and scan target check on its
global placement::

    PASS  utilization            52.5% of 1432681 um2 (target 52 +- 1)
    PASS  scan chains            6436 of 6436 flops, longest 424 (at most 500, one domain each)

Setup got worse. repair_design builds its fanout trees without regard to
timing, and ``repair_timing -skip_buffering`` can only resize. The worst
path now runs from the sequencer's queue head to its armed flags, with
two weak gates driving long nets into those trees::

    _079651_/Y (sg13g2_a22oi_1)   0.118 pF   slew 1.534   1.197 ns
    _088861_/Y (sg13g2_nor3_2)    0.101 pF   slew 1.025   0.981 ns
    u_sequencer.armed_q[35]/D                            -1.096 (VIOLATED)

Global placement fell from about two minutes to 43 s and the detailed
stage from 29 minutes to 4.6, so the band can now be judged in minutes.
The removal is kept, and timing is taken up by the repair of R09.

The figures before (R07) and after the removal are these.

=======  ========  ========  ========  ======  ===========
Run      WNS (ns)  TNS (ns)  Hold      Cells   Utilization
=======  ========  ========  ========  ======  ===========
R07      -0.910    -29.98    +0.092    82,284  53.2%
R08      -1.096    -52.34    +0.091    43,253  56.5%
=======  ========  ========  ========  ======  ===========

The top was not placed with this band.
