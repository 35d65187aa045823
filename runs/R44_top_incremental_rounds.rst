==============================================================
R44 The top's routed repair rounds route only what they change
==============================================================

R44 takes run R43's top, built at e97a38d with a diode beside each band
and SRAM input, from its detailed route (``route_detail.odb``, kept in the
build folder) to its final database, with the route rounds changed as
below. The band and every top stage up to ``route_detail`` are R43's and
were not run again.

Cause of R43's stop
===================

R43's second routed repair round (``route_mend``) stopped with GRT-0232,
routing congestion too high, in its incremental global route, after
1,462 hold buffers. Its database was read again with the round's own
extraction (``route_mend_slow.spef`` and ``route_mend_fast.spef``, which
are of ``route_eco.odb``), and ``route_detail.odb`` with the extraction
that ``route_eco`` had read, in sessions of their own with the flow's
``band_macros.tcl`` procedures:

.. list-table::
   :header-rows: 1

   * - Database and extraction
     - Top's core_clk registers, mean arrival (slow, fast)
     - Band core_clk pins against them (slow)
     - Hold at fast
   * - ``route_detail``
     - 2.857 ns, 1.404 ns
     - -0.362 to -0.473 ns
     - -0.21 ns
   * - ``route_eco`` (three or four pads a band pin)
     - 3.397 ns, 1.766 ns
     - -0.531 to -0.632 ns
     - -0.44 ns, 652 endpoints

``route_eco`` had padded each band ``core_clk`` pin with three or four
``sg13g2_buf_16`` until its estimate read -0.038 to -0.080 ns at slow, and
then, at the top alone, took every wire off and routed the level again in
full. On those routes the top's own tree came out 0.54 ns later at slow
and 0.36 ns later at fast. On the path to
``g_arbiter[1].u_arbiter.rsp_data[60]`` the stage from ``wire16442`` (at
2236, 381) to ``clkbuf_regs_0_core_clk`` (at 2384, 1561), across the
SRAM stack, went from 0.383 to 0.521 pF and from 0.425 to 0.724 ns at
fast, and the next two stages from 0.147 to 0.276 ns and from 0.180 to
0.221 ns. ``route_mend`` then added its limit of five pads a pin and
still read -0.062 to -0.162 ns at slow and -0.221 to -0.273 ns at fast.
The largest groups of the 652 hold misses were the ``rsp_data``
registers of the four arbiters (264), which the bands drive and which
stand beside the bands' inner edges, ``u_observables.obs_tdata`` (45) and
``u_observables.push_entry_q`` (30). Hold repair added 1,462 buffers, and
legalization moved cells up to 251.6 um. The diodes beside the band
inputs lie in the strips along the same edges, 25 to 76 of them in each
20 by 100 um window. Where the global route overflowed was not read (the
stage writes no congestion report when the router stops), and whether it
would have passed with the same buffers and no diodes was not tried.

Changes
=======

- cb794d7: the top's full route in ``route_eco`` kept the wires of every
  clock net that reaches no port or macro pin and whose cells the round
  left in place. A trial on R43's ``route_eco.odb`` (eight threads) took
  the other 57,184 nets' wires off and routed them globally with 0
  overflow in 7 min 42 s; the router read the kept wires as routed.
- 4f106ae: every round now routes incrementally, the top's first
  included; a full route (every wire off) is left only as the fallback
  when the incremental global route at the top stops on GRT-0232.
- ab28019: the round takes its snapshot of unchanged cells, and starts
  the incremental global route, before the level's hook runs.
- b0995c2: in ``route_fix``, ``route_fix2`` and ``route_last`` a band or
  SRAM input without a diode beside it first takes back the project's pin
  diode that stands within 25 um of its point and serves no other pin
  (``flow/tcl/pin_diode_reuse.tcl``); only a pin with none gets a new
  one.

Rounds
======

Each attempt ran the top's stages from ``route_eco`` on, with the
recipes of ``flow/stages.mk`` and fourteen threads.

First attempt, cb794d7
----------------------

``route_eco`` kept 2,212 clock nets' wires and routed the other 56,606
nets globally with 0 overflow. Detailed routing stopped in its first
iteration after 1,225 s with DRT-1231 on 77 pins without an access point
(39 flip-flop ``SCD`` pins, 28 ``A1``, nine ``Y`` and one ``X``), all beside
the kept clock wires: their own nets had lost their wires, and the kept
clock wires took the access points that they had used.

Second attempt, 4f106ae
-----------------------

``route_eco`` routed 4,132 nets again (215 hold endpoints, 427 hold
buffers, 628 cells legalized with the rest locked, at most 104.9 um),
reached 0 markers, and its two antenna rounds took 44 nets to 4 and 0. It
then stopped after 2,724 s on DPL-0033: the hook had inserted two
held-back ``smp_clk`` buffers on top of ``smp_clk_held_6`` and
``smp_clk_held_7`` before the snapshot of unchanged cells, so both were
locked through legalization and kept their overlap.

Third attempt, ab28019
----------------------

Every stage from ``route_eco`` to ``final`` ran in one chain, on fourteen
threads with nothing else running but the band's kit-update ECO at the
lowest priority (``nice 19``) for part of the time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - route_eco
     - 2,318
     - band ``core_clk`` pins padded with three or four buffers each to
       -0.038 to -0.080 ns at slow, two held-back ``smp_clk`` buffers;
       215 hold endpoints, 427 hold buffers; 4,136 nets routed again,
       0 markers; antenna rounds 42, 6, 0 nets
   * - route_mend
     - 1,618
     - on its own extraction: band ``core_clk`` pins -0.009 to -0.095 ns
       at slow and -0.059 to -0.121 ns at fast, no pad added; setup
       -2.25 ns, repaired to +0.045 ns on the session's estimates; hold
       -0.07 ns, 28 endpoints, 29 hold buffers; 3,246 nets routed again,
       0 markers; antenna rounds 15, 0 nets
   * - route_ports (shift mode)
     - 1,279
     - band pins -0.022 to -0.097 ns at slow, none added; 14 hold
       endpoints, 14 hold buffers; 3,187 nets routed again, 0 markers;
       antenna rounds 5, 0 nets
   * - route_fix
     - stopped after 5,000
     - on the extraction of ``route_ports``: setup -0.17 ns, hold
       -0.19 ns; the top's ``core_clk`` registers at a mean of 2.856 ns at
       slow and 1.402 ns at fast, as on ``route_detail``; 45 hold endpoints,
       82 hold buffers, 11 more on reset pins in the test modes; 450 of
       the 2,168 band and SRAM inputs had no diode within 25 um on their
       nets after the three rounds before and got one; 3,296 nets routed
       again; legalization moved 548 cells, up to 287.8 um; detailed
       routing went 21,996, 4,581, 3,703, 1,829, 1,653 and 1,513
       violations in six iterations of 3.5 to 14.5 minutes, most of each
       late iteration on one thread, and the stage was stopped

Fourth attempt, b0995c2
-----------------------

``route_eco``, ``route_mend`` and ``route_ports`` were kept (their
inputs are unchanged). ``route_fix`` gave 212 of 450 such pins their
diode back and added 237 new ones; legalization moved 335 cells, up to
265.0 um (33,392 um in all, against 56,733), and 3,337 nets were routed
again. Detailed routing went 19,462, 3,475, 2,745, 1,180, 1,089 and
1,008 violations in its first six iterations (1,513 after six before
this change), and was still running when this record was written.

A reading of ``route_ports.odb`` after ``reuse_pin_diodes`` lists the 237
pins that still get a new diode: 200 are SRAM inputs tied off
(``A_BIST_DIN``, ``A_BM``, ``A_BIST_BM``), each on its own net from a
``tielo`` or ``tiehi`` cell, 144 of them within 30 um of the tie cell; 37
are driven by a buffer, 18 of them within 30 um. The diodes nearest to
them serve other pins or the gates that the bands drive, and the new ones
are placed where those stand. How far the tie and buffer nets reach
against the antenna rule without a diode was not read.

State at the end of the session
===============================

The top with the pin diodes has no final database: its fourth routed
round (``route_fix``) was still in detailed routing when the session
ended, and ``route_fix2``, ``route_last``, ``final``, the sign-off run,
``make antenna-strict-chm_top`` on the final GDS, the top's own checks,
flat timing and the top ECO did not run. The first three rounds of the
top, kept in the build folder, read the band clock pins within 0.1 ns at
slow, which R43's second round had not. The band's kit-update ECO was
built again on R43's band in this run (``make chm_band-eco`` at 0c82cc3,
four threads, paused while the top's third attempt ran and then run at
the lowest priority beside it; its own final report: setup +0.077 ns,
hold +0.024 ns). Its sign-off run (``signoff run -j 4 --record
signoff/chm_band_eco.toml``, at ab28019, whose ECO scripts are
0c82cc3's) ended in SIGNOFF PASS with every recorded figure equal to
R42's::

    figures: bench_pass_cycles=68 synth_cells=83310 die_area_um2=2.0079e+06 core_area_um2=1.9465e+06 cell_area_um2=9.3917e+05 wire_length_um=3.0643e+06 power_mw=73.041 period_ns=8.5 setup_slack_ns=0.07689 hold_slack_ns=0.010485 timed_endpoints=59592 exceptions=8 excepted_endpoints=54 max_delays_ns=48.5
    SIGNOFF PASS chm_band_eco: 30 passed; not applicable: rebuilt, levels, faults, record
