=================================================
R36 Sign-off build from an empty build, started
=================================================

R36 is ``make -j2 signoff`` from an empty ``build/`` in a clean clone of
the repository at commit 89cb3cf, the commit at which the top of run R35
was signed off. It started at 01:51 beside R35's sign-off and ECO runs,
with its process tree held to five of the fifteen cores (``taskset -c
10-14``), each stage on its pinned thread count (eight at the band,
fourteen at the top), so its stages took longer than R32's.

Band
----

The band's stages took::

    synth 161 s, floorplan to pdn 11 s, place_global 40 s, place_detail 193 s
    cts 219 s, route_global 181 s, route_detail 2,228 s, route_eco 1,313 s
    final 127 s, views 52 + 46 + 45 s

``signoff run -j 8 --record signoff/chm_band.toml`` then ended::

    SIGNOFF PASS chm_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.32736 hold_slack_ns=0.035064 power_mw=71.437 cell_area_um2=9.1385e+05 ...

and left ``runs/signoff.csv`` of the clone unchanged: every band figure
equals R32's (and R28 to R30's). The band's ECO had started.

Top
---

The top's stages took::

    synth 473 s, floorplan to pdn 26 s, place_global 166 s, place_detail 2,245 s

The whole run was stopped (``SIGSTOP``) from 04:04 to 04:43 and from
05:10 to 05:38, to give its cores to the top's ECO and that ECO's sign-off
runs, and otherwise held to cores 8 to 14 and later 10 to 14. The stage
times below are wall times and include those pauses::

    cts 3,105 s, route_global 513 s

At 05:38 the top's detailed route and the band's ECO route were running;
the session ended with the run in flight, so the top of R36 has no routed
stage yet, and no sign-off run of the top, the top ECO or the project's
own checks came from R36. The clone and its build folder are kept, and
``make -j2 signoff`` there starts again from the first stage without its
database.

Second session
--------------

The next session started the clone's make again at 06:27 on the stage
targets alone (``make -j2 chm_top-route chm_band-eco``), so that
``make signoff`` runs the four sign-off runs once, when every stage is
built. The stage hashes kept every database up to the top's global route,
and the top's detailed route and the band ECO's route began again from
their inputs. The run was held to cores 0 to 9, and from 07:40 to cores 0
to 6, beside the top ECO's repair rounds.

The top's databases that R36 built match R35's byte for byte
(``md5sum`` of each ``.odb``)::

    place_detail.odb  0633967708fc4d5daf60e0385dd55e14  (R35 and R36)
    cts.odb           afef60ed42e6a96ac12e478e0fd9230e  (R35 and R36)
    route_global.odb  f06fdbd923126527f02c236e17d60e48  (R35 and R36)
    route_detail.odb  2bb43331a254090f7a371883aac50133  (R35 and R36)

The top's detailed route took 5,317 s on seven to ten cores. The band's
ECO ended with its database equal to the one signed off in run R33
(``final.odb`` bdb934cc8f4fe872e938e9bab62f7a10 in both), and its
extraction reads setup +0.061 ns and hold +0.026 ns, as R33's did. So the
band ECO database of the working build, kept with ``make -o`` after the
ECO's repair script was reorganized, is the one that the current scripts
make.

So the pinned thread counts repeat the top's flow exactly from an empty
build through its detailed route, as they did for the band.

At 09:50 the clone was brought from 89cb3cf to 2579517 (``git pull
--ff-only``) while its make ran the top's routed repair stages. The files
that changed are the top ECO's repair rounds (``eco/fix.tcl``,
``eco/band_inputs.tcl``, ``flow/tcl/sram_inputs.tcl``, ``eco/eco.mk``),
documents, run records and ``signoff/pending``; no stage that had been
built or was running reads them, and ``make -n chm_band-eco`` there runs
only the two phony checks.

By 12:30 the clone's make had built the top through its final stage, and
every top database equals R35's byte for byte (``md5sum``): route_eco,
route_mend, route_ports, route_fix, route_fix2, route_last and final
(final.odb bea950aa892fbced1123ec4eba79b00e in both). What remains of
R36 is the top ECO's stages and ``make -j2 signoff`` in the clone, which
runs the four sign-off runs and the project's own checks.
