================================================
R39 Sign-off build after the top's R38 failures
================================================

R39 is ``make -j2 signoff`` at commit c9e5b27 in a second clean clone of
the repository, with its process tree held to the fifteen cores (``taskset
-c 0-14``). It carries the changes made for the four checks that the top
failed in run R38: the tracking engine's two registers (size), the two
APB hold registers in the crossing entries, and the tree stage's far-load
split, which at the top now takes only the tree's sinks (port skew and
the one setup path).

The clone's build folder started with a copy of R38's band databases. The
changed tree stage is an input of the band's tree stage, so that stage
ran again, and its database equals R38's byte for byte::

    cts.odb  63113b9a27348b7246c2182d3e0a424e  (R38 and R39)

Every later band stage was then kept by its hash, so R39's band is R38's
signed-off band. The band's sign-off run is repeated by the make, and the
band ECO is rebuilt from it by the committed scripts.

The band's sign-off run, repeated by the make, ended in SIGNOFF PASS
with R38's figures. The band ECO, rebuilt by the committed scripts with
its repair round, gave a final database equal to R38's signed-off one
(``final.odb`` 86cb4d73b818883f3eb92ffc594a4d58 in both), with setup
+0.206 ns and hold +0.035 ns in its own extraction.

The top starts from synthesis on the changed RTL::

    synth 319 s, floorplan to pdn 13 s, place_global 201 s, place_detail 1,978 s
    cts 797 s, route_global 316 s

The stage times include sharing the cores with the band's sign-off run,
the band ECO and a CI run. The tree stage added 16 far-load buffers, all
on sinks (R38: 100). The global route read setup -0.456 ns and TNS
-4.38 ns at slow, against R38's -0.542 ns and -8.06 ns.

At this record's commit the top's detailed route was running. No top
sign-off result of R39 exists yet.

R39 was stopped in the top's detailed routing and was not resumed,
because the next change to the shaped taps alters both levels (run R40).
The top and the top ECO therefore have no sign-off run on this RTL.
