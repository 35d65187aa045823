=====================================
Malinau-CHM Engineering Change Orders
=====================================

1 Kit update
============

Malinau-CHM is signed off on the IHP SG13G2 PDK as installed. The kit update
that follows sign-off bans six standard cells and raises the unit
capacitance of Metal1 to Metal5 by 10%, in the technology LEF and in the
extraction rules. ``make kit-update`` (``eco/kit_update.py``) writes an
updated copy of every view that the update changes to ``build/eco/kit``.
The installed kit is only read, so the signed-off databases still rebuild
from it, and no part of the kit or of its copy is committed.

The banned cells are listed below. The kit has no four-input OAI gate, so
the ban on drive-1 four-input AOI and OAI gates takes ``sg13g2_a22oi_1``
alone.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Cell
     - Function
   * - ``sg13g2_dlygate4sd1_1``
     - delay gate, shortest delay
   * - ``sg13g2_dlygate4sd2_1``
     - delay gate, middle delay
   * - ``sg13g2_dlygate4sd3_1``
     - delay gate, longest delay
   * - ``sg13g2_buf_1``
     - buffer, drive 1
   * - ``sg13g2_inv_1``
     - inverter, drive 1
   * - ``sg13g2_a22oi_1``
     - two-by-two AND-OR-invert, drive 1

The unit capacitance of the raised layers in the technology LEF is given
below, area capacitance (``CAPACITANCE CPERSQDIST``) in pF/um\ :sup:`2` and
edge capacitance (``EDGECAPACITANCE``) in pF/um. TopMetal1 and TopMetal2 keep
the kit's values.

=========  ============  ============  ============  ============
Layer      Area, kit     Area, copy    Edge, kit     Edge, copy
=========  ============  ============  ============  ============
Metal1     3.49E-05      3.839E-05     3.16E-05      3.476E-05
Metal2     1.81E-05      1.991E-05     4.47E-05      4.917E-05
Metal3     1.20E-05      1.32E-05      4.48E-05      4.928E-05
Metal4     8.94E-06      9.834E-06     4.50E-05      4.95E-05
Metal5     7.13E-06      7.843E-06     4.37E-05      4.807E-05
=========  ============  ============  ============  ============

1.1 Views of the copy
---------------------

The copy holds the files below. Each raised value is the kit's times 1.10,
written exactly, with one digit more than the kit prints where the product
needs it. Every other line is the kit's.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - File in ``build/eco/kit``
     - Made from
     - Change
   * - ``lef/sg13g2_tech.lef``
     - the flow platform's ``lef/sg13g2_tech.lef``
     - area and edge capacitance of Metal1 to Metal5
   * - ``IHP_rcx_patterns.rules``
     - the flow platform's ``IHP_rcx_patterns.rules``, which is the PDK's
       OpenRCX rules file byte for byte
     - coupling and fringe capacitance in every table of a Metal1 to Metal5
       wire
   * - ``setRC.tcl``
     - the flow platform's ``setRC.tcl``
     - ``-capacitance`` of ``set_layer_rc`` on Metal1 to Metal5 and of both
       ``set_wire_rc`` commands
   * - ``lib/sg13g2_stdcell_CORNER.lib``
     - each of the six standard-cell Liberty corners of the flow platform
     - ``dont_use : true;`` on each banned cell
   * - ``dont_use.txt``
     - the banned cells
     - one cell a line, for ``set_dont_use``

The flow and sign-off both extract with the same OpenRCX rules, the flow
from the platform and sign-off from the PDK, so one copy serves both, and
``kit_update.py`` stops if the two installed files ever differ. A table of
the rules belongs to the layer of the wire that it describes, and the
extractor takes each wire's capacitance from its own layer's tables. The
coupling and fringe columns of every table of a Metal1 to Metal5 wire are
raised, including those towards TopMetal1, TopMetal2 and the substrate.
The tables of TopMetal1 and TopMetal2 wires are kept, even where they lie
over Metal5, because the update does not raise those layers and their LEF
values stay. A coupling between a Metal5 net and a TopMetal1 net therefore
rises by 10% on the Metal5 side only, as in the LEF. The separation and
resistance columns and the resistance tables (``RESOVER``) are unchanged.
Extracted with the copy's rules, a routed band, whose signals run on Metal1
to Metal5 only, has 1.100 times the net capacitance that the kit's rules
give (530.4 pF against 482.2 pF over 48,349 nets, each net within 0.001%).

The platform's layer RC gives Metal1 a placeholder capacitance of
1e-10 pF/um in place of a negative correlation result, and the copy holds
1.1e-10. The ``set_wire_rc`` values stand for an average wire over the
routing layers and are raised as a whole, which slightly overstates a wire
that runs on TopMetal1. The Liberty wire-load models, the standard-cell LEF
and GDS and the SRAM views are not changed by the update and are read from
the installed kit.

1.2 Sign-off views
------------------

An ECO sign-off configuration names the copy through the keys below. A
``[platform]`` list replaces the kit's, so the standard-cell LEF, which is
unchanged, is named from the installed platform after the technology LEF.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Key
     - File
   * - ``platform.lef``
     - ``build/eco/kit/lef/sg13g2_tech.lef``, then
       ``$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef``
   * - ``corner[].lib``
     - ``build/eco/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib``,
       ``..._typ_1p20V_25C.lib`` and ``..._fast_1p32V_m40C.lib``, in the
       ``[[corner]]`` entry of that name
   * - ``corner[].rcx``
     - ``build/eco/kit/IHP_rcx_patterns.rules``, in each of the three
       ``[[corner]]`` entries

1.3 Check
---------

``make check-kit`` (``eco/check_kit.py``) compares the copy with the
installed kit line by line. It holds its own statement of the banned cells,
the raised layers and the factor, so a slip in the update script shows as a
failure. A raised value passes when it equals the kit's times 1.10 rounded
to the last digit that the copy prints, with no fewer significant digits
than the kit's. A banned cell must carry ``dont_use : true;`` among its own
attributes in every Liberty corner. Any other difference, a missing or
extra file, and a ``dont_use`` on any other cell fail. The rules copy is
compared with both installed rules files. The check's failure on bad inputs
is recorded in the Malinau-CHM Netlist and Layout Checks, Section 6.

2 Band ECO
==========

The kit update of the Malinau-CHM Specification, Section 11, is taken by an
ECO on the signed-off routed band. The frozen design's RTL, scripts and
database stay as they are, so ``make`` still rebuilds the signed-off band.
The ECO reads the signed-off ``final.odb``, replaces every banned instance
in place, repairs timing on the updated capacitance with allowed cells
only, legalizes only the cells that changed, and routes again only the nets
on them. The flow's own finish and view scripts then write the GDS,
netlist, SPEF, abstract and timing views of the ECO database.

Every ECO session runs with ``FLOW_HOME`` at ``build/eco/flow``, which
``eco/kit_platform.sh`` fills with links to the installed flow folder. In
its ``ihp-sg13g2`` platform each file of the kit copy takes the place of
the installed file of the same name, so the flow's loading, extraction,
finish and view scripts read the updated Liberty, layer RC and extraction
rules unchanged. ``ECO_SOURCE`` names another signed-off build folder
(``build/chm_band`` by default) and ``ECO_KIT`` another kit copy.

2.1 Replacements
----------------

Each banned cell is replaced by the allowed cell below. The instance keeps
its name and its nets.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Banned cell
     - Replacement
     - Note
   * - ``sg13g2_buf_1``
     - ``sg13g2_buf_2``
     - same pins, master changed in place
   * - ``sg13g2_inv_1``
     - ``sg13g2_inv_2``
     - same pins, master changed in place
   * - ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``
     - ``sg13g2_buf_2``
     - same pins, hold repair then adds allowed buffers where it is short
   * - ``sg13g2_a22oi_1``
     - ``sg13g2_a221oi_1``
     - ``C1`` held low by an ``sg13g2_tielo`` of its own

The library has no drive-2 two-by-two AND-OR invert, so the three-input
version with one input tied low keeps the function in one stage. It is
0.96 um wider than the banned cell, and its tie cell takes another 1.92 um.
The tie cell is named after the gate (``NAME_c1_tie`` on net
``NAME_c1_low``). Sign-off's frozen logic check takes the swap as a resize
and the tie cell as an added cell.

2.2 Steps
---------

``make chm_band-eco`` runs the sessions below in ``build/chm_band_eco``,
each on four threads (``make chm_top-eco`` runs the top's in
``build/chm_top_eco`` on fourteen, the count of the top's routing stages). Each step keeps its database, and make starts again
from the first step whose inputs changed. Extraction drops the router's
patches from the database, so it never runs in a session that writes one.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Session
     - Output
     - Work
   * - ``eco/timing.tcl``
     - ``signed_off_kit.rpt``
     - timing, port paths, slew and capacitance of the signed-off band
       extracted with the kit's rules
   * - ``eco/timing.tcl``
     - ``signed_off.rpt``, SPEF
     - the same with the updated rules, whose SPEF the repair reads
   * - ``eco/swap.tcl``
     - ``swap.odb``
     - counts the banned instances per cell, replaces them and counts again
   * - ``eco/repair.tcl``
     - ``repair.odb``
     - at the top, buffers each SRAM output above 90% of its load limit
       beside its pin; repairs slew and capacitance (20% margins), setup
       and hold (0.05 ns margins) with the banned cells ``dont_use``;
       sizes up or buffers each driver still over a slew or capacitance
       limit, and repairs setup and hold again; then legalizes with
       every unchanged cell locked
   * - ``eco/groute.tcl``
     - ``groute.odb``
     - removes the wires of the changed nets and routes them globally
       around the kept wires, in up to 100 rounds (at the top with the
       layer adjustment at 0.05), and counts any global cell left over
       capacity
   * - ``eco/route.tcl``
     - ``eco.odb``
     - detailed route, up to three antenna rounds, fill
   * - ``eco/timing.tcl``
     - ``routed.rpt``
     - extracts the routed band and lists every loaded net whose extracted
       network misses a pin
   * - ``eco/fix.tcl``
     - ``fix.odb`` at the band, ``fix.odb`` to ``fix5.odb`` at the top
     - repair rounds on the extracted routes, each extracted again
       (``fixed.rpt`` to ``fixed5.rpt``) before the next: one at the band,
       which reads its SPEF again after each repair step, and five at the
       top (Section 3.1).
       A round moves loads below 0.2 ns of setup up their hold-buffer
       chains (``flow/tcl/hold_bypass.tcl``), buffers SRAM outputs above
       90% of their load limit, repairs slew and capacitance, gives each
       SRAM input above 85% of its slew limit a buffer beside the pin
       (``flow/tcl/sram_inputs.tcl``), sizes up or buffers every other
       driver above 85% of its capacitance or slew limit
       (``flow/tcl/drivers.tcl``), repairs setup (0.1 ns margin) and hold
       (0.05 ns), and routes again only the nets that changed and those
       on SRAM and port pins, with the unchanged cells locked. The 85%
       covers the resizer's Steiner estimates of the nets that it
       changes, which are not scaled for the corner as the extraction is
       (1.12 at slow). The third round buffers SRAM outputs above
       85% of their limit, and sizes up or buffers the driver of each
       band input pin whose slew may hide more than its setup slack less
       0.1 ns (``eco/band_inputs.tcl``, Section 3.2)
   * - ``eco/mend.tcl``
     - ``mend.odb``
     - gives each load pin that a listed net's network misses a buffer of
       its own beside it, and routes the changed nets again (from the last
       extraction: ``fixed.rpt`` at the band, ``fixed5.rpt`` at the top)
   * - ``flow/tcl/finish.tcl``
     - ``final.odb``, ``final.gds``
     - the flow's checks, GDS, netlist, constraints and extracted timing
   * - ``flow/tcl/views.tcl``
     - ``views/``
     - abstract, timing view and SPEF, one session for each corner
   * - ``eco/timing.tcl``
     - ``eco_final.rpt``
     - the ECO band's timing, port paths, slew and capacitance

The timing and repair steps read the SDC after the SPEF, so that the port
budgets count from the registers that sign-off chooses on the extracted
clock nets; read before it, the band's reference register for
``core_clk`` was another, and the signed-off top of R32 read -0.531 ns
of setup from ``obs_tready``, where sign-off's worst path anywhere was
+0.046 ns. The repair reads the SPEF of the signed-off routes. A replaced gate keeps
its instance and pin names, so its nets stay annotated. The tie nets, and
every net that a repair changes, are estimated from their Steiner trees
with the updated layer values, as in the flow's routed repair.

A net is routed again when one of its cells was swapped, resized, moved or
added, or when its pins differ from the signed-off net's, which also covers
a net that a removed buffer joined to another. The nets on SRAM and port
pins are routed again too, because routes onto those off-grid pins read
back from the database as diagonal wires (DRT-1010). The detailed router
keeps every other wire.

A routed net can read back from the database in two pieces, so that its
extracted network misses a pin while the router and the routing check
see it whole. Sign-off then fails its parasitics check. Routed again on
its own, such a net got exactly the same wire, so the mend step buffers
the missing load instead, which gives the net other branches.

The make target ends with ``banned-cells-chm_band`` and
``check-frozen-chm_band`` on the ECO's final database (Malinau-CHM Netlist
and Layout Checks, Section 1), requires that no loaded net of the final
database lacks a whole extracted network, and compares the feed points of
the ECO band's abstract with ``signoff/chm_band.power.toml``, which
sign-off of the ECO band reads.

2.3 Sign-off configuration
--------------------------

``signoff/chm_band_eco.toml`` includes the band's locked limits and its
feed points, names the ECO database under ``[files]`` and the kit copy under
``[platform]`` and ``[[corner]]`` (Section 1.2). Its modes, port budgets,
macros, crossings and scan entries are those of the band's own
configuration. Its ``[frozen]`` table compares the ECO database with the
signed-off one and keeps the items below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Kept
     - Meaning
   * - ``ports``, ``pins``, ``pin_order``
     - the band's ports, every pin shape, and each pin's edge and order
   * - ``outline``
     - die and core areas
   * - ``logic``
     - the netlist's function and register names, with sizes, buffers and
       like-pin swaps allowed
   * - ``clock_tree``
     - the cells, places and sinks of the clock tree

Placement is not kept, because the replaced gates, their tie cells and the
repair's cells are legalized. The SRAMs' places are held by
``check-frozen-chm_band`` instead.

2.4 Results
-----------

The ECO run E1 started from the signed-off band of run R29 (``make
signoff`` from an empty build at commit 2f03d4a). The banned instances
before and after the swaps are listed below.

======================  ======  =========  =====================
Banned cell             Before  After      Replaced by
======================  ======  =========  =====================
sg13g2_dlygate4sd1_1    0       0          ..
sg13g2_dlygate4sd2_1    0       0          ..
sg13g2_dlygate4sd3_1    0       0          ..
sg13g2_buf_1            0       0          ..
sg13g2_inv_1            1,266   0          sg13g2_inv_2
sg13g2_a22oi_1          1,089   0          sg13g2_a221oi_1
======================  ======  =========  =====================

The flow had kept the delay cells, ``sg13g2_buf_1`` and ``sg13g2_inv_1``
out of every repair, so only the inverters that synthesis had mapped and
the AND-OR inverts remained. The timing of the band before and after the
ECO is given below, setup at slow and hold at fast, each from the flow's
extraction of that database.

========================  ===============  ===============  ==========
Figure                    Signed off,      Signed off,      ECO final
                          kit rules        updated rules
========================  ===============  ===============  ==========
Setup WNS (ns)            +0.327           +0.035           +0.056
Hold WNS (ns)             +0.035           +0.042           +0.026
Slew violations           0                2 (-0.139 ns)    0
Capacitance violations    0                0                0
Worst capacitance slack   14.6 fF          10.5 fF          10.2 fF
Cell area (um2)           913,853          913,853          928,755
Utilization               62.6%            62.6%            63.6%
========================  ===============  ===============  ==========

The updated capacitance costs the deepest register path 0.29 ns
(``u_replica.epoch_chips[1]``, data arrival 9.14 ns with the kit's rules
and 9.48 ns with the updated ones). On the signed-off SPEF with the
updated rules the repair inserted 13 slew and capacitance buffers, 2 setup
buffers and 1 hold buffer and swapped pins on 2 gates. Legalization then
placed the 3,460 changed cells with the 46,619 others locked, and moved
none of them by more than 146 um. The worst hold path after the route
is an input of the sums SRAM (``u_sums.u_macro/A_DIN[41]``), whose net was
routed again.

The port paths toward the top absorb the increase with room to spare. The
worst setup slack at slow of each port group is given below in ns.

===========  =====  ============  ============  ==========
Group        Pins   Kit rules     Updated       ECO final
===========  =====  ============  ============  ==========
code_* in    66     4.008         3.953         3.971
core_* in    1      2.194         2.064         2.069
ctl_* in     78     4.651         4.627         4.643
epoch_* in   19     4.808         4.793         4.786
smp_* in     8      2.614         2.549         2.615
code_* out   12     4.810         4.782         4.772
ctl_* out    66     4.854         4.826         4.821
epoch_* out  16     4.437         4.387         4.406
evt_* out    8      4.643         4.597         4.578
===========  =====  ============  ============  ==========

The global route of the 8,879 nets that were routed again took 9 s with no
overflow. The detailed route left 37 antenna violations, and three antenna
rounds took them to 2, 1 and 0. The router ended with no marker.

One rerouted net, ``_010456_``, extracted without the ``B_N`` pin of
``_080363_`` (an ``sg13g2_nor2b_2``), in the flow's extraction and in
sign-off's alike. Routed again on its own it got the same wire and the
same fault. The mend step then gave that pin a buffer of its own
(``mend_buffer_015261``). Legalization moved cells beside it by 3.4 um at
most, five nets were routed again with no marker, and every loaded net
then extracts whole. The timing figures above are those of the mended
band.

Sign-off of the mended band (``signoff/chm_band_eco.toml``) passes 29
checks with setup +0.056 ns and hold +0.026 ns, 72.01 mW and no DRC
marker, and fails only record, because no run with ``--record`` has
written the ECO band's figures yet.

Extracted with the updated rules, the band's mean clock insertion grew from
1.250 to 1.282 ns for ``core_clk`` and from 0.903 to 0.916 ns for
``smp_clk`` at slow. The feed points of the ECO abstract equal those of the
signed-off band, and ``check-frozen-chm_band`` finds the 3 SRAMs, the 312
pins and the outline unchanged.

3 Top ECO
=========

``make chm_top-eco`` runs the same steps on the signed-off top
(``ECO_TOP_SOURCE``, by default ``build/chm_top``) in ``build/chm_top_eco``,
with the ECO band's views (``build/chm_band_eco/views``) as the timing and
abstract of its four bands. The signed-off top's timing with the kit's
rules is read with the signed-off band's views. The top's finish merges
the band's GDS from ``build/chm_band`` under the project root, so it runs
with the project root at ``build/eco/project``, a folder of links in which
that is the ECO band. ``eco/timing.tcl`` groups the band pins of the top
by name, as it groups the ports, and times each group through the pins of
all four bands.

``signoff/chm_top_eco.toml`` follows the top's own configuration with the
kit copy, the ECO top's files, the ECO band as its ``chm_band`` macro and
that band's sign-off report for the levels check, and a ``[frozen]`` table
against the signed-off top. ``check-frozen-chm_top`` also holds the four
bands' places.

3.1 Repair rounds
-----------------

The top ECO first ran to the end in run R33 on R33b's top. The swaps,
repair and checks served, but the global route of 17,027 nets around the
kept wires, with the flow's layer adjustments (0.30 on Metal2 and Metal3)
taken off resources that the kept wires had already reduced, cleared the
congestion by the code store's SRAMs by long detours, and the routed top
read setup -16.129 ns with 699 slew and 158 capacitance violations. With
the top's adjustment at 0.05 the global route took 12 rounds, and the
first detailed route read setup -0.298 ns with 7 slew and 7 capacitance
violations. Repair rounds on the extracted routes (``eco/fix.tcl``)
followed, as in the top's own flow:

==========  ==================================  ===========  ======  ============
Round       rules added                         setup (ns)   hold    slew / cap
==========  ==================================  ===========  ======  ============
routed      (before any round, run R35)         -0.245       -0.028  10 / 4
1 (R35)     the table of Section 2.2            -0.148       +0.021  5 / 2
2 (R35)     none                                -0.008       +0.046  0 / 1
3 (R37)     SRAM outputs at 85%, band inputs    -2.960       +0.046  5 / 1
4 (R37)     none                                -1.736       +0.048  0 / 0
5 (R37)     SPEF read again, no pin swaps       +0.099       +0.043  0 / 0
==========  ==================================  ===========  ======  ============

Each figure is the round's own extraction (``fixedN.rpt``, the routed row
``routed.rpt``), setup at slow and hold at fast, with the capacitance
scaled for each corner as sign-off scales it. The second round's sign-off run failed on setup
-0.008 ns and on one SRAM output at 66.42 fF against 64 (the rounds then
buffered SRAM outputs above 90% of their limit, and that output's net,
routed again, grew past it), and flat timing across the ECO levels read
-0.327 ns into band 3 (Section 3.2). The third round's design repair
added a ``buf_2`` whose routed net read 0.79 pF against 0.60, and the
fourth round did not see the path behind it: the resizer estimates every
net that it touches from its Steiner tree, so once it had sized that
driver up the session read the net at 0.279 pF where its extracted wire
holds 0.777 pF, and the path at +0.667 ns where it is -1.865 ns. The
fifth round reads the SPEF again after the design repair and after each
setup pass, up to four passes, until the worst slack so read meets the
0.1 ns margin; its passes read -1.012, -0.383, -0.110 and +0.047 ns. They
leave pin swaps out, since a swapped pin no longer matches its node in the
SPEF: a first try with swaps read +0.054 ns and routed to -1.144 ns on a
path whose ``nand2_2`` inputs it had swapped. The records of runs R35 and
R37 give each round in full.

The fifth round's database, mended and finished, is the ECO top: its
sign-off run ends in SIGNOFF PASS chm_top_eco (31 checks, run R37) with
setup +0.099 ns, hold +0.043 ns and no electrical violation, and flat
timing across the ECO levels passes in every mode at slow and fast (func
setup +0.042 ns).

.. figure:: images/chm_top_eco_routed.png
   :width: 600

   The ECO top (run R37): bands grey, SRAMs blue, the spine's logic shaded
   by how densely it covers each pixel. Drawn by
   ``scripts/layout_picture.py build/chm_top_eco/final.def
   doc/images/chm_top_eco_routed.png --lef build/chm_band_eco/views/chm_band.lef``.

Unlike the top's own flow, the ECO neither balances the band clock pins
against the top's tree nor reroutes in full. The ECO band's mean
``core_clk`` insertion is 0.032 ns later at slow than the signed-off
band's (E1), which the top's balance limit of 0.1 ns must absorb.

3.2 Band input slews
--------------------

The band's timing view holds each input's setup and hold as a scalar,
taken with the band SDC's driving cell (``sg13g2_buf_4``), and sets no
slew limit on most of its inputs, so the top's timing does not see what a
slow edge costs inside the band. On the second round's routes, 588 of
the 760 non-clock band input pins had slews above 0.3 ns, up to 2.12 ns,
mostly code response bits driven by ``nand3_1`` and ``nand4_1`` cells
225 to 550 um away. The top's sign-off read +0.156 ns at
``u_band3`` ``code_rsp_data[58]``, driven at 1.672 ns, and flat timing
-0.327 ns behind it, where the band's first ``buf_2`` took 0.532 ns. The
slow Liberty gives a ``buf_2`` 0.24 ns more delay for an input slew of
1.263 ns than for 0.097 ns (rise and fall alike, at 47 fF).

``eco/band_inputs.tcl`` therefore counts a band input pin as hiding 0.3 ns
per ns of slew above 0.1 ns, and from the third round on sizes up the
driver of each pin above 0.3 ns of slew whose setup slack at the top is
below that plus the 0.1 ns setup margin, or gives it a ``buf_8`` beside
it where its function has no larger drive, in up to three passes. On
R35's top with the kit's rules no pin meets the rule, and flat timing
passed there (+0.043 ns); the third round acted on 14 pins, the fourth on
3 and the fifth on 1. The rule belongs in the top's own flow too, where
it would change the signed-off top; that is an open item of the README.

4 Hand-off
==========

``make handoff-eco`` writes the hand-off views of both ECO databases to
``build/handoff_eco/LEVEL``, as ``make handoff`` does for the signed-off
ones (Malinau-CHM Integration Notes), with ``FLOW_HOME`` at the updated
flow folder so that the typical SPEF of the top and the constraints are
made with the kit copy.
