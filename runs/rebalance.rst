Floorplan rebalanced toward 62%
===============================

At six contexts the quadrants reached 69.5% at detailed placement, while the top center, sized
for the plan's 25,000 cells, held 18,216 and sat at 41.4%. The die length is set by the matrix
(256 columns at 56.6 um), so the center was narrowed and the width given to the quadrants. The
quadrant width (3211.68 um, a multiple of 0.96 um so the clock pin sits on a track) is the only
value set by hand; SRAM places, strap gaps, origins, channel blockages, the clock trunk and the
taps follow by query or computation. A VSS tap now stands beside each of the 22 supply taps.

=====================  ===================  ===================
figure                 before               after
=====================  ===================  ===================
quadrant outline       3000 x 565 um        3211.68 x 565 um
center width           2450 um              1603.68 um
quadrant, placed       69.5%                64.9%
quadrant, final        74.8%                70.7%
center, placed         41.4%                61.8%
center, final          42.8%                63.9%
quadrant WNS / hold    +0.570 / +0.024      +0.762 / +0.024
top WNS / hold         +0.136 / +0.048      +0.229 / +0.053
top GR edges over      84                   41
=====================  ===================  ===================

The quadrants stay above 62% because the die cannot grow. An intermediate run with 3199.68 um
quadrants (center 60.2%) had 131 global-route edges over their derated capacity, attributed to
the narrower center's cells spilling into the bottom strip under Q1 and Q2; that was not
confirmed against its placement, which was not kept.

In the bottom strip the busiest layer is Metal5 at 56% at the center's west edge; the Q0 and Q3
channels reach 50% on Metal4 at the low cut.
