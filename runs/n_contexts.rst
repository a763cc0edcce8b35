Context count from the first synthesis
======================================

The quadrant was synthesized at every accepted context count, with the flow's synthesis settings
(registers kept, clock gates inferred), before scan replacement.

==========  ======  ======  ======  ======  ======  ======
contexts    1       2       3       4       5       6
==========  ======  ======  ======  ======  ======  ======
cells       14,418  17,251  19,968  22,463  25,270  27,930
==========  ======  ======  ======  ======  ======  ======

Six contexts come nearest the plan's 27,000 cells per quadrant, so N_CONTEXTS is 6. The latency
limit becomes 128 - 8 - 48 = 72 crossings, and the burst case runs at 72. A quadrant synthesized
separately with enables in place of inferred clock gates gave 33,482 cells at five contexts, which
shows how much of the count the inferred gates save.

The quadrant reached GDS at six contexts with 0.570 ns of setup slack and 0.028 ns of hold slack,
at 76% final utilization of the 3000 um outline, which led to the rebalanced floorplan.
