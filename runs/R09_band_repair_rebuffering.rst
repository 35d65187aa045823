==================================
R09 Band repaired with rebuffering
==================================

The worst paths of R08 were weak gates driving long nets that only a
buffer can fix, so ``repair_timing`` may rebuffer again. It is capped at 5%
of the instances. Because it once strung 45 rebuffer cells onto one path
of this band, every run of three or more rebuffer cells that each drive
only the next is removed afterwards by name (never by the bare
``remove_buffers``), and a sizing pass follows. The repair closed all 656
failing endpoints with 106 buffers and 86 resized gates::

       0* |  0 |  0 |   0 | ... |   -3.976 |  -83.9 | -1137.9 |  656
    final |  6 | 86 | 106 | ... |    0.000 |   -2.1 |     0.0 |    0

    place_detail: 11 rebuffer cells in chains of three or more
    setup WNS (slow)                0.021 ns

The chains in this run were short and off the critical paths. Once they
were out the WNS read -0.176 ns until the sizing pass brought it back to
+0.005 ns, so from R11 on each chain is cut back to its first cell, which
still shields the branch.

What repair leaves is still placement. The correlator's lane sum ends on
an xnor2_1 that drives 0.122 pF straight into ``u_correlator.word_b_i[35]``
(1.24 ns, and 0.30 ns of extra setup from the 1.58 ns slew), and the
sequencer's ``pass_start`` reaches the replica's LFSR through ten fanout
buffers of drive 2. Repair stops at zero slack, so the run shows no margin.

The figures before (R08) and after the rebuffering are these.

=======  ========  ========  ========  ======  ===========
Run      WNS (ns)  TNS (ns)  Hold      Cells   Utilization
=======  ========  ========  ========  ======  ===========
R08      -1.096    -52.34    +0.091    43,253  56.5%
R09      +0.021    0.000     +0.091    43,360  56.4%
=======  ========  ========  ========  ======  ===========
