=====================
Malinau-CHM run table
=====================

Each run that decided something is listed below, with its record beside this
table. Timing is at the slow corner (1.08 V, 125 C) with scan flops, 5% OCV,
255 ps setup uncertainty and ideal clocks (SRAM clocks 0.5 ns early); hold is
at the fast corner. Timing after the tree is propagated, and after detailed
routing it is extracted. From R17 on, a routed row gives the sign-off run's
figures: setup at slow, hold the worst of every corner, and the DRC deck's
marker count; the routed R21 row is the routed repair's own extraction
before any repair, since R21 reached no sign-off run, and the routed R29
top row is the second repair round's extraction of the first round's
routes, before that round's repair, as is the routed R44 top row, and the R37 rows before its sign-off row are
each round's own extraction, which scales capacitance for the corner as
sign-off does. Runs R08 to R12
were made from the working tree ahead of a commit ("working" in the table).
A row marked "own" gives the flow's own final report, ahead of sign-off.

======  ========  ========  =============  ========  ========  ========  =========  ======  ===========
Run     Level     Commit    Stage reached  WNS (ns)  TNS (ns)  Hold      Overflow   DRC     Cell area
======  ========  ========  =============  ========  ========  ========  =========  ======  ===========
R01     chm_band  e8d43be   placement      -1.581    -70.05    +0.050    ..         ..      770,407 um2
R01     chm_top   4657c5a   placement      -3.619    -142.0    +0.067    ..         ..      718,426 um2
R02     chm_band  eeabb07   placement      -2.060    -643.6    +0.050    ..         ..      776,050 um2
R02     chm_band  b37f9ea   placement      -1.853    -625.7    ..        ..         ..      ..
R03     chm_top   2dfeaf6   placement      +0.012    0.000     +0.074    ..         ..      887,565 um2
R04     chm_band  trial 3   placement      -0.246    -0.438    +0.091    ..         ..      ..
R05     chm_band  64384ab   placement      -0.572    -9.923    +0.091    ..         ..      1,144,413 um2
R06     chm_top   0c7ed6b   placement      -0.215    -0.215    +0.168    ..         ..      914,452 um2
R07     chm_band  320a588   placement      -0.910    -29.98    +0.092    ..         ..      1,159,552 um2
R08     chm_band  working   placement      -1.096    -52.34    +0.091    ..         ..      808,821 um2
R09     chm_band  working   placement      +0.021    0.000     +0.091    ..         ..      808,087 um2
R10     chm_band  trial a   placement      +0.121    0.000     +0.091    ..         ..      789,549 um2
R10     chm_band  trial b   placement      +0.006    0.000     +0.092    ..         ..      808,166 um2
R11     chm_band  working   placement      +0.962    0.000     +0.091    ..         ..      806,608 um2
R12     chm_top   working   placement      +0.073    0.000     +0.154    ..         ..      840,372 um2
R13     chm_band  a8fcf77   placement      +0.821    0.000     +0.091    ..         ..      833,192 um2
R14     chm_top   a8fcf77   placement      +0.109    0.000     +0.169    ..         ..      852,908 um2
R15     chm_band  320a588   clock tree     -1.018    -30.98    +0.020    ..         ..      1,251,528 um2
R15     chm_band  320a588   global route   -1.898    -68.87    +0.010    0          ..      1,282,064 um2
R15     chm_band  320a588   routed         -2.588    -111.8    -0.088    0          0       1,282,222 um2
R16     chm_band  908b336   clock tree     +0.721    0.000     +0.027    ..         ..      914,160 um2
R16     chm_band  908b336   global route   +0.052    0.000     +0.026    0          ..      916,486 um2
R17     chm_band  34a9cac   routed         +0.395    0.000     -0.023    0          70,699  916,557 um2
R18     chm_band  b93520b   signed off     +0.427    0.000     +0.051    0          0       917,116 um2
R19     chm_top   8215f06   placement      +0.046    0.000     +0.166    ..         ..      842,326 um2
R19     chm_top   8215f06   clock tree     +0.047    0.000     -0.017    ..         ..      965,577 um2
R19     chm_top   8215f06   global route   ..        ..        ..        97,755     ..      ..
R20     chm_top   b6ee449   placement      +0.030    0.000     +0.106    106,841    ..      868,375 um2
R21     chm_top   9bd239a   placement      +0.259    0.000     +0.132    1,825      ..      843,293 um2
R21     chm_top   9bd239a   global route   ..        ..        ..        309        ..      ..
R21     chm_top   a7dc2d7   placement      +0.088    0.000     +0.133    2          ..      835,651 um2
R21     chm_top   a7dc2d7   clock tree     +0.070    0.000     +0.018    ..         ..      947,385 um2
R21     chm_top   a7dc2d7   global route   -7.763    -215.4    -2.443    0          ..      1,004,096 um2
R21     chm_top   e64cc08   routed         -12.22    ..        -1.980    0          ..      ..
R22     chm_top   2595660   clock tree     +0.069    0.000     +0.013    ..         ..      938,658 um2
R22     chm_top   2595660   global route   -0.837    -20.95    +0.021    0          ..      957,023 um2
R22     chm_top   fdada17   routed         -0.983    -137.6    -0.143    0          0       975,093 um2
R23     chm_top   1ddd34f   routed         -0.714    -12.44    -0.067    0          0       982,640 um2
R24     chm_top   6ea40b6   clock tree     -0.096    -0.184    +0.015    ..         ..      960,322 um2
R25     chm_band  9cc0a79   global route   +0.180    0.000     +0.023    0          ..      ..
R25     chm_band  9cc0a79   routed         -0.088    -0.173    +0.039    0          0       913,919 um2
R26     chm_band  d156ace   signed off     +0.011    0.000     +0.010    0          0       915,151 um2
R27     chm_top   f95af92   placement      +0.155    0.000     +0.062    ..         ..      852,964 um2
R27     chm_top   f95af92   clock tree     -0.263    -2.139    +0.008    ..         ..      ..
R27     chm_top   f95af92   global route   -0.686    -4.347    -0.299    0          ..      994,436 um2
R27     chm_top   f95af92   routed         -0.096    -0.149    met       0          ..      1,002,636 um2
R28     chm_band  2f03d4a   signed off     +0.327    0.000     +0.035    0          0       913,853 um2
R28     chm_top   2f03d4a   placement      +0.190    ..        +0.128    ..         ..      ..
R29     chm_band  2f03d4a   signed off     +0.327    0.000     +0.035    0          0       913,853 um2
R29     chm_top   2f03d4a   placement      +0.190    0.000     +0.128    ..         ..      959,014 um2
R29     chm_top   2f03d4a   clock tree     +0.073    0.000     -0.834    ..         ..      1,096,763 um2
R29     chm_top   2f03d4a   global route   -0.895    -11.40    +0.032    0          ..      1,109,647 um2
R29     chm_top   2f03d4a   routed         -0.510    ..        -0.110    0          0       ..
E1      chm_band  f9b6776   ECO routed     +0.056    0.000     +0.026    0          0       928,755 um2
R30     chm_band  21d1ec0   signed off     +0.327    0.000     +0.035    0          0       913,853 um2
R30     chm_top   21d1ec0   placement      +0.190    0.000     +0.128    ..         ..      959,014 um2
R30     chm_top   21d1ec0   clock tree     +0.073    0.000     -0.834    ..         ..      1,096,763 um2
R30     chm_top   21d1ec0   global route   -0.895    -11.40    +0.032    0          ..      1,109,647 um2
R30     chm_top   21d1ec0   routed         -0.211    -0.226    -0.140    0          0       1,125,490 um2
R31     chm_top   1416285   routed         +0.015    0.000     +0.041    0          0       1,126,970 um2
R32     chm_band  1dc4916   signed off     +0.327    0.000     +0.035    0          0       913,853 um2
R32     chm_band  1dc4916   ECO routed     +0.056    0.000     +0.026    0          0       928,755 um2
R32     chm_top   1dc4916   global route   -0.895    -11.40    +0.032    0          ..      ..
R32     chm_top   1dc4916   signed off     +0.046    0.000     +0.050    0          0       1,127,270 um2
R33a    chm_top   fb8ed62   routed         -0.044    -0.044    +0.044    0          0       1,127,227 um2
R33     chm_band  fb8ed62   ECO routed     +0.061    0.000     +0.026    0          0       928,810 um2
R33b    chm_top   ad1f785   routed         -0.054    -0.054    +0.051    0          0       1,127,392 um2
R34     chm_top   dbcb1a0   routed         +0.027    0.000     +0.052    0          0       ..
R35     chm_top   89cb3cf   signed off     +0.029    0.000     +0.032    0          0       1,127,640 um2
R35     chm_top   d316fbf   ECO, 1 round   -0.148    -0.148    +0.021    0          0       1,159,275 um2
R35     chm_top   f6059cd   ECO, 2 rounds  -0.008    -0.008    +0.046    0          0       ..
R36     chm_band  89cb3cf   signed off     +0.327    0.000     +0.035    0          0       913,850 um2
R37     chm_top   96f0670   ECO, 3 rounds  -2.960    -3.859    +0.046    ..         ..      1,161,065 um2
R37     chm_top   c9c5303   ECO, 4 rounds  -1.736    -1.754    +0.048    ..         ..      1,161,201 um2
R37     chm_top   d26cb2a   ECO, 5 (try)   -1.144    -1.144    +0.053    ..         ..      1,161,307 um2
R37     chm_top   04260d7   ECO signed     +0.099    0.000     +0.043    0          0       1,161,336 um2
R38     chm_band  6be36f9   routed (clk)   ..        ..        ..        0          ..      ..
R38     chm_band  515e947   signed off     +0.403    0.000     +0.024    0          0       918,105 um2
R38     chm_band  515e947   ECO routed     +0.200    0.000     +0.022    0          0       934,040 um2
R38     chm_band  768697f   ECO signed     +0.206    0.000     +0.030    0          0       934,370 um2
R38     chm_top   684618d   routed         -0.051    -0.051    +0.056    0          0       1,176,760 um2
R39     chm_top   c9e5b27   global route   -0.456    -4.38     -0.002    ..         ..      ..
R40     chm_band  aa98d22   global route   +0.322    0.000     +0.031    ..         ..      ..
R40     chm_band  aa98d22   routed, own    +0.295    0.000     +0.048    0          0       914,038 um2
R40     chm_band  cf6364a   signed off     +0.295    0.000     +0.032    0          0       914,038 um2
R40     chm_top   77383b0   global route   -0.314    -2.94     +0.004    ..         ..      1,128,034 um2
R41     chm_band  3527343   global route   +0.089    0.000     -0.011    ..         ..      ..
R41     chm_band  3527343   routed, own    +0.230    0.000     +0.050    0          0       922,867 um2
R41     chm_band  3207079   signed off     +0.230    0.000     +0.050    0          0       922,867 um2
R41     chm_band  3207079   ECO signed     +0.077    0.000     +0.010    0          0       939,170 um2
R41     chm_top   3527343   global route   -0.505    -10.79    -0.012    0          ..      1,114,947 um2
R42     chm_band  8bbf07f   signed off     +0.230    0.000     +0.050    0          0       922,867 um2
R42     chm_band  8bbf07f   ECO signed     +0.077    0.000     +0.010    0          0       939,170 um2
R42     chm_top   8bbf07f   global route   -0.505    -10.79    -0.012    0          ..      1,114,947 um2
R42     chm_top   4f53fff   global route   -0.537    -12.64    -0.021    0          ..      1,124,906 um2
R42     chm_top   c9201d7   signed off     +0.129    0.000     +0.052    0          0       1,139,334 um2
R43     chm_band  e97a38d   signed off     +0.230    0.000     +0.050    0          0       922,867 um2
R43     chm_top   e97a38d   global route   -0.538    -12.27    -0.022    0          ..      1,131,737 um2
R44     chm_band  0c82cc3   ECO signed     +0.077    0.000     +0.010    0          0       939,170 um2
R44     chm_top   ab28019   routed repair  -2.25     ..        -0.07     0          0       ..
======  ========  ========  =============  ========  ========  ========  =========  ======  ===========
