==============================================================
R42 Sign-off build with Metal4 kept clear over the top's SRAMs
==============================================================

R42 builds every level again from an empty build folder in a clean clone
on a new machine, on the RTL of 3527343, because R41's databases were not
kept. Its one flow change against R41 is at 8bbf07f: the top's grid stage
draws a Metal4 obstruction over each SRAM after pdngen
(``flow/tcl/pdn_top.tcl``), since R41's detailed route of the top did not
converge on signal wires laid in the gaps between the SRAMs' Metal4
supply stripes (R41 record). The band's stages do not read that script.

The band was built with ``make chm_band-views`` under ``taskset -c 0-7``,
and ``make -j2 signoff`` under ``taskset -c 0-14`` was started in the same
clone at 8bbf07f once the band's views existed; it keeps every stage by
its hash.

Band
====

The band's stages repeat R41's, on eight threads beside nothing else:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS at slow (ns)
     - Hold WNS at fast (ns)
   * - synth
     - 126
     - ..
     - ..
   * - place_global, place_detail
     - 24, 118
     - ..
     - ..
   * - cts
     - 142
     - +0.670
     - +0.008
   * - route_global
     - 119
     - +0.089
     - -0.011
   * - route_detail
     - 952
     - ..
     - ..
   * - route_eco, final
     - 639, 99
     - +0.230
     - +0.050
   * - views (slow, typ, fast)
     - 44, 35, 33
     - ..
     - ..

The band's sign-off run ended in SIGNOFF PASS (29 checks, recorded), and
every figure that it wrote to ``runs/signoff.csv`` equals R41's, so the
file is unchanged::

    figures: synth_cells=83310 cell_area_um2=9.2287e+05 power_mw=72.419
             setup_slack_ns=0.22966 hold_slack_ns=0.049862
    SIGNOFF PASS chm_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant survivors are R41's: code_state (0), the holding-set clock
gate (8) and memory_code in the LFSR pair (98).

CI (``bash .ci/run`` in a clean clone at 14bd934, empty HOME, NUM_CORES=7
on cores 8 to 14 beside the band's route and sign-off run) passed 10 of
10 steps in 31.3 minutes.

Metal4 obstruction over SRAMs
=============================

An obstruction that covers the SRAM grid's Via4 arrays could hold the
detailed route on markers that it cannot mend. That was tried on the
band's global-route database of this run, outside the build: a Metal4
obstruction over each of the band's three SRAMs (which carry the same
SRAM grid as the top's), then ``detailed_route -droute_end_iter 1`` on
six threads (6 min 41 s). Of the 3,041 markers after its second
iteration, two name the obstruction, both with a signal net whose guide
global route had laid over an SRAM before the obstruction existed; none
pairs the obstruction with VDD or VSS. The band itself is built without
the obstruction.
