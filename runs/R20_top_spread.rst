===============================
R20 Top placed at 0.35 density
===============================

Run R19 left the top's global route with overflow over the whole spine, on
the idea that the top's logic, placed at the band's target density of 0.62,
packed the spine. The top was placed again at 0.35 (commit b6ee449, eight
threads) and compared with the R19 placement by the same global route on
the placed database: five iterations, congestion allowed, the route stage's
layer adjustments::

    placement   setup WNS  hold WNS   cells    wire demand   overflow
    R19 (0.62)  +0.046     +0.166     47,453   765,199       85,685
    R20 (0.35)  +0.030     +0.106     48,992   971,170      106,841

Spreading lengthened the routes by 27% and raised the overflow, mostly on
Metal2 and Metal3. The cause is therefore not the cell density of the
spine. Of the R19 overflow, 14,318 is vertical inside the spine, spread
evenly over its width, and 18,799 lies on gcells of no capacity over the
bands, falling off from about 1,000 a 25 um strip at the band edge to 150
at 450 um inside, so routes that find no room in the spine spill over the
bands. The band's abstract holds one TopMetal1 obstruction, and taking it
out of the R19 tree's database changed neither the TopMetal1 capacity
(184,598) nor the overflow (97,755), so TopMetal1 over the bands is
already open to the top and does not relieve the spine.

The density was set back to 0.62 and the top placed again. Global route
on the R20 placement was not run beyond the probe, and its tree was stopped.
