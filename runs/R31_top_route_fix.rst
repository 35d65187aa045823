=================================================
R31 Top: scripted ECO on the routed top, flat fix
=================================================

R31 starts from the stage databases of R30 (commit 21d1ec0), kept in the
build cache by their digests, so no stage up to the top's third routed
round (``route_ports``) ran again. It adds one stage to the top, a
scripted ECO on the routed database (``flow/tcl/route_fix.tcl``), and
corrects the project's flat timing run. Every stage ran on its pinned
thread count, with the machine shared as stated below.

Causes read on R30
------------------

Port budgets counted from the wrong register in the routed rounds
    The SDC counts each port's budget from the register nearest the mean
    clock arrival, which the sign-off helper picks when the SDC is read.
    ``route_eco.tcl`` reads the SDC before it reads its SPEF, so the three
    routed rounds chose that register on unextracted timing. Read that
    way, R30's final database put the core_clk inputs' reference at
    1.736 ns at fast (``u_code_store.bank_rdata_q[23]``), where the top's
    sign-off run, which reads the SDC after the SPEF, put it at 1.344 ns
    (``g_arbiter[3].u_arbiter.head[176]``). The rounds therefore saw
    ``scan_in[68]`` to ``g_arbiter[2].u_arbiter.spare[152]`` at +0.252
    ns where sign-off read -0.140 ns, and repaired nothing there. Read
    with the SDC after the SPEF, the same database gave exactly the
    sign-off run's figures (setup -0.21 ns on ``epoch_due``, hold -0.14,
    -0.06 and -0.05 ns on the three port paths).

Port skew
    Sign-off holds the registers on port paths within 0.5 ns of the mean
    arrival at all registers of the clock. Of the 78 core_clk port
    registers, ``u_time_base.epoch_sample[7]`` (+0.583 ns) and
    ``u_time_base.epoch_offset[6]`` (+0.525 ns) were over, at slow.

Open net
    ``net13998`` reads back in pieces after the third round: its
    extracted network misses three load pins (``_65576_/A``,
    ``_65579_/A``, ``_65587_/A2``).

Flat timing, band response paths
    Compared stage by stage on ``g_arbiter[1].u_arbiter.rsp_valid[2]``
    at fast: the top's own run times band 1's clock pin at 0.639 ns and
    its view's clock-to-output arc at 0.838 ns into 0.281 pF; the flat
    run reached the same pin at 0.616 ns, the register inside the band at
    1.109 ns, and left the band through ``u_band1/output959`` (sg13g2_buf_4)
    into 0.019 pF, 0.065 ns. That 0.019 pF is pin capacitance alone:
    OpenSTA keeps one parasitic network for each net of the hierarchy,
    under the top's name, and the band output's driver is not on the
    top's half of the net, so the whole route of every band output was
    lost (0.298 pF on this net), and so was the top's clock route into
    each band pin (0.187 pF on band 1's core_clk). The band views were
    right; the flat run was not. With the route, the flat inverter after
    the band pin alone gains 0.13 ns.

Flat timing, port paths
    The flat run counts the port budgets from the mean over the bands'
    registers too. With the nets stitched (below) that mean lies 0.08 ns
    before the top's own at fast (1.263 against 1.344 ns on R31's first
    top), so a port path needs that much more hold slack there than in
    the top's sign-off run.

Changes
-------

* ``scripts/stitch_spef.py`` writes one network for each net that
  crosses a band's edge (1,149 nets at 1,188 band pins), the top's route
  and the band's stretch joined at the pin, and ``flat_timing.sh`` reads
  it after the other SPEFs. Checked on bad input: a band SPEF of the
  other corner (``*C_UNIT differs``) and a band SPEF given as the top
  (``no net of the top reaches a band pin``) each stop it with an error.
  On R30's sign-off outputs it took the flat fast hold from -0.293 ns
  (TNS -13.9 ns) to -0.220 ns (TNS -0.50 ns in func): every band response
  register passed, and only three port paths missed, the same three as
  the top's own run.
* ``flow/tcl/route_fix.tcl``, a stage between ``route_ports`` and
  ``final``: it extracts the routed top in a session of its own, reads
  the SPEF and only then the SDC; lowers every input's ``-min`` delay by
  0.2 ns in its own session, for the flat reference; moves each port
  register more than 0.4 ns from the mean at slow onto the nearest leaf
  of the tree whose arrival lies 0.05 to 0.25 ns after the mean and that
  has fewer than eight loads; buffers each load pin that an extracted
  network misses; repairs slew and capacitance, setup (margin 0.12 ns)
  and hold (0.05 ns); locks every unchanged cell for legalization; and
  routes again only the nets it changed and those of the ports and macro
  pins. ``flow/tcl/port_registers.tcl`` finds the port registers as the
  capturing registers of input paths and the launching registers of
  output paths.
* ``route_fix2`` runs the same script once more on the routes of
  ``route_fix`` (see below), and ``final`` reads its database.

Results
-------

First sign-off run of the top
    On ``route_fix`` at commit 1416285 (stage databases of R30 up to
    ``route_ports``), ``signoff run -j 10 --record signoff/chm_top.toml``
    from the project's checkout ended::

        SIGNOFF FAIL chm_top (not signed off): 29 passed

    Slack, clocks, parasitics, DRC (0 markers), LVS, IR drop (0.187%),
    antenna and macros passed: setup +0.015 ns at slow, hold +0.041 ns
    at fast, 379.43 mW, clock slew 91 ps, core_clk mean arrival 2.830 ns.
    Electrical alone failed: ``clkbuf_leaf_45_core_clk_regs/X`` drove 9
    loads against the kit's limit of 8, in every mode and corner. Both
    port registers that the stage moved had gone onto that leaf, because
    the stage counted each leaf's loads once, before the first move.
    ``port_registers.tcl`` now counts a leaf's loads as the net stands at
    each move (commit e2576be). The figures of this run are those of
    ``runs/signoff.csv`` at the time; the run is not a pass, and the
    rebuilt top of R32 replaces them.

Flow's final report on the same database
    ``finish.tcl`` reads the SDC before the SPEF, the same trap as the
    routed rounds, and its report showed setup -0.399 ns on
    ``obs_tdata`` paths. Read with the SDC after the SPEF, the same
    database gave setup +0.02 ns and hold +0.04 ns, as sign-off did.
    ``finish.tcl`` and ``route_eco.tcl`` were left as they are, since
    changing them changes the digests of every routed stage; sign-off
    does not read their reports.

Flat timing on the first top
    ``scripts/flat_timing.sh`` with the stitched networks, on the top's
    sign-off outputs and the band's, four threads::

        func  slow  setup +0.015 ns  hold +0.040 ns
        fast        hold -0.039 ns  scan_in[68] to g_arbiter[2].u_arbiter.spare[152]/SCD
                    (TNS -0.104 ns in capture and in shift)
        flat_timing: FAIL: 3 of 6 mode and corner rows miss timing

    The reference register's arrival at fast is 1.263 ns flat against
    1.344 ns in the top's run, so the port path had 0.08 ns less hold
    there; the stage's 0.2 ns lowering of each input's ``-min`` delay had
    been judged on its placement estimate, which read that path at
    +0.25 ns, while its routes gave +0.04 ns. Every band response path
    passed.

Second run of the stage
    ``route_fix`` again with the load count fixed (1,841 s, beside the
    band ECO's sign-off run): it moved ``u_time_base.epoch_offset[6]``
    onto ``clkbuf_leaf_45`` and ``u_time_base.epoch_sample[7]`` onto
    ``clkbuf_leaf_111`` (262 um away); ``smp_data_q[8]``, at +0.493 ns
    against the 0.5 ns limit, had no leaf within reach and stays. It
    added 146 hold buffers, routed 3,366 nets again and ended with no
    router marker. ``route_fix2`` (the same script on those routes, for
    the port hold that the routes took back) was running when the
    machine was replaced, and its results were lost with the build
    cache. R32 rebuilds both levels from an empty ``build/``.

Band kit-update ECO
    ``make chm_band-eco`` on R30's band gave setup +0.056 ns and hold
    +0.026 ns with no banned cell and the frozen check clean, and
    ``signoff run -j 4 --record signoff/chm_band_eco.toml`` ended in
    ``SIGNOFF PASS chm_band_eco`` (30 passed), with the figures of E1.
