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

The band's stages repeat R41's: global route read the same figures
(setup +0.089 ns at slow, hold -0.011 ns at fast), as the stage hashes and
pinned thread counts lead one to expect.
