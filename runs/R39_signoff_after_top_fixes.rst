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

The top starts from synthesis on the changed RTL::

    synth 319 s, floorplan to pdn 13 s, place_global 201 s

At this record's commit the top's detailed placement was running. No
sign-off result of R39 exists yet.
