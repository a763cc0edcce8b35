Stamping fault at the quadrant pins
===================================

Four bench runs (reset_pclk, reset_both, apb_clk_held, bist) failed on the first integration of
the two levels. A hit accepted in phase 0 of crossing C carried crossing C-1::

  apb_clk_held: frame 1 (crossing 40, L 16, W 4) quadrant 0 hit 25 reads 219ece1d,
  expected 619ece1d (region 3, accepted at t 101 in crossing 25, offset 0 instead of 1)

The model's cases offered hits on even cycles only (phases 1 and 3), so they had passed. The
quadrant stamps a hit with the crossing its region register holds in the cycle the hit is
sampled, which needs bx_count two crossing cycles ahead at its pins and the trigger two cycles
after the ports, as the four register stages of the plan give. The top ran its counter one cycle
short and had an extra ttc register, so it delivered triggers at t+3 and the count one cycle late.

The top's acceptance register now takes ttc_trigger from the pin through one AND gate per flop
(+1.85 ns of slack on that path at synthesis), and the counter runs one cycle further ahead. The
random_1 case now offers hits on odd cycles (phases 0 and 2).

=================  ======  =====
bench runs         before  after
=================  ======  =====
passing of 12      8       12
=================  ======  =====
