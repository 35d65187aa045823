=====================================================
R37 Top ECO: repair rounds three to five
=====================================================

R37 continues the top's kit-update ECO of run R35 (on R35's signed-off
top) from its second repair round, whose sign-off run failed on setup
-0.008 ns and one SRAM output at 66.42 fF, and whose flat timing across
the ECO levels read -0.327 ns into band 3. Each round below is
``eco/fix.tcl`` on the previous round's routes, extracted in a session of
its own (``fixedN.rpt``), as ``make chm_top-eco`` runs it. The rounds ran
in ``build/chm_top_eco`` of the working build with ``make -o`` on the
earlier rounds' databases, whose scripts were unchanged in behaviour
(each new rule is off unless a round sets it); the empty build of run
R36 makes them all again from its first round.

The band input pins
-------------------

The band's timing view holds each input's setup and hold as a scalar
(the view's ``setup_rising`` tables are ``scalar``), taken with the band
SDC's driving cell, and it sets no slew limit on most inputs. Read with
the updated rules on the second round's database, 588 of the 760
non-clock band input pins had slews above 0.3 ns, up to 2.12 ns, most of
them code response bits driven by ``nand3_1`` and ``nand4_1`` cells 225
to 550 um away. The flat path that failed went from such a ``nand4_1``
at 1.672 ns of slew into a band ``buf_2`` whose delay was 0.532 ns, where
the next one in the band took 0.197 ns. The slow Liberty gives a
``buf_2`` 0.24 ns more delay for 1.263 ns of input slew than for
0.097 ns (rise and fall, at 47 fF).

``eco/band_inputs.tcl`` counts 0.3 ns hidden per ns of slew above 0.1 ns
and acts on a pin whose setup slack at the top is below that plus 0.1 ns.
On R35's top with the kit's rules no pin meets the rule (flat timing
passed there, +0.043 ns); on the second round's routes 13 do, with slacks
from +0.156 to +0.480 ns.

Rounds
------

Round three (``FIX_SRAM_SHARE=0.85 FIX_BAND_INPUTS=1``)::

    SRAM outputs buffered beside the pin (above 85% of 64 fF)   15
    design repair                         1 buffer, 36 nets repaired
    band input pins relieved              14: 6 drivers sized up, 8 buf_8
    setup repair                          -0.008 -> +0.101 ns (session)
    hold repair                           6 buffers
    nets routed again                     3,223, router markers 0

Its extraction (``fixed3.rpt``) read setup -2.960 ns (TNS -3.859 ns),
hold +0.046 ns, 5 slew and 1 capacitance violations, all on the net of
``fanout20284``, a ``buf_2`` that the round's design repair had added:
its 8 loads span 630 by 550 um across the code store, and its routed
net, with three antenna diodes, read 0.79 pF against 0.60. Behind it a
``nand2_1`` took 3.51 ns into ``u_band0`` ``code_rsp_data[20]``. The
mend and finish on this round gave the same figures (``eco_final.rpt``).

Round four (same rules)::

    SRAM outputs buffered                 4
    design repair                         1 cell resized (fanout20284 to buf_4)
    band input pins relieved              3: 2 sized up, 1 buf_8
    setup repair                          -0.018 -> +0.108 ns (session)
    nets routed again                     3,176, router markers 0

Its extraction read setup -1.736 ns on the same path, with no slew or
capacitance violation. The round's setup repair had not seen that path
at all: a probe on round three's database, with the same SPEF, read
``net20263`` at 0.777 pF and the path at -2.960 ns; after
``repair_design`` sized the ``buf_2`` up it read the net at 0.279 pF and
the path at +0.667 ns, and after the SPEF was read again at 0.777 pF and
-1.865 ns. The resizer estimates each net that it touches from its
Steiner tree, and the detoured wire lost two thirds of its capacitance.
A ``replace_cell`` from the script keeps the extracted wire.

Round five (``FIX_REREAD=1`` added) reads the SPEF again after the
design repair and after each setup pass, up to four passes, until the
worst slack so read meets the 0.1 ns margin. Its first try, with pin
swaps, read::

    pass 1  -1.012 ns    pass 2  +0.054 ns
    pass 3  +0.063 ns    pass 4  +0.054 ns

and its routes read -1.144 ns on the same path. The round had sized the
``nand2_1`` on that path (``_50258_``) up to ``nand2_2`` and swapped its
inputs, after which the SPEF's node for the 0.80 pF wire named a pin no
longer on that net (STA-1651), so the session lost the wire. The
passes now skip pin swaps, and round five was run again.

Round five, run again (``FIX_REREAD=1``, no pin swaps)::

    SRAM outputs buffered                 0
    design repair                         no cell resized or added
    drivers near their limits             1 buf_8 (nand3_1 on a code response bit)
    band input pins relieved              1 (u_band2 code_rsp_data[20]), 1 buf_8
    setup passes, SPEF read again         -1.012, -0.383, -0.110, +0.047 ns
    hold repair                           1 buffer
    nets routed again                     3,174, router markers 0

Its extraction (``fixed5.rpt``) reads setup +0.099 ns, hold +0.043 ns, no
slew or capacitance violation (the nearest SRAM output 6.8 fF below its
64 fF) and no net extracted in pieces; the band code paths read +0.349 ns
(inputs) and +0.227 ns (outputs). The mend found nothing to mend, and the
finished database reads the same (``eco_final.rpt``). ``banned-cells``
finds none, and ``check-frozen-chm_top`` finds the 9 macros, 325 pins,
die and core as signed off.

Sign-off
--------

``signoff run -j 10 --record signoff/chm_top_eco.toml`` (cores 5 to 14)
at 04260d7, after the pending rows of the second round's misses were
removed (a first start at 04260d7 with them in place reported nothing
failing under the setup row and was stopped)::

    SIGNOFF PASS chm_top_eco: 31 passed; not applicable: rebuilt, faults, record
    figures: setup_slack_ns=0.098942 hold_slack_ns=0.043348 power_mw=382.68
             cell_area_um2=1.1613e+06 wire_length_um=6.3863e+06

Among its figures: DRC 0 markers, router markers 0, IR drop 0.142%
(1.70 mV), clock slew 92 ps, mutants 28 of 30 and 18 of 20, 2,429 cells
added, 4,942 resized, 1,875 moved and 19,112 nets routed again against
the signed-off top (the frozen check's counts).

``make flat-timing-eco`` on the sign-off outputs of this run and R33's
band ECO::

    mode     corner setup_wns setup_tns  hold_wns  hold_tns unannot
    func     slow      0.042     0.000     0.044     0.000       0
    func     fast      2.417     0.000     0.026     0.000       0
    capture  slow     22.814     0.000     0.044     0.000       0
    capture  fast     27.068     0.000     0.026     0.000       0
    shift    slow     22.814     0.000     0.043     0.000       0
    shift    fast     27.068     0.000     0.026     0.000       0
    flat_timing: PASS: setup and hold met in every mode at slow and fast

The worst flat setup path is again from ``u_code_store.g_return[0]``
``source_select[2]`` into band 3's code response registers
(``code_rsp_q[39]``), at +0.042 ns where it had read -0.327 ns.

``make handoff-eco-chm_top`` wrote the ECO top's views to
``build/handoff_eco/chm_top`` from this database.

Release run
-----------

``signoff run -j 10 --release --out build/signoff/chm_top_eco_release
signoff/chm_top_eco.toml`` on the same database, after the recorded run
above::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS chm_top_eco: 32 passed; not applicable: rebuilt, faults

with the same figures. Release 1.0 is named at 04260d7, the commit whose
scripts made this database; the later commits change only documents, run
records, ``signoff/pending`` and ``runs/signoff.csv``.

The clean clone of run R36 was brought to 2579517 while its make ran the
top's routed stages; the files that changed since 89cb3cf are inputs of
the top ECO's repair rounds only, which R36 had not reached.
