First whole sign-off of the top
===============================

The whole sign-off ran on the top's routed layout after the floorplan was rebalanced, with the
quadrant's routed views, in 37 minutes, most of them in DRC (main rules only). Verdict: SIGNOFF
FAIL, 24 checks passed; failed: gatesim, drc, lvs, slack, electrical, levels, record. Mutants
passed here (the bench had been strengthened), as did coverage, crossings, equivalence, IR drop
and routing.

Excerpt of the report::

  FAIL  slack        fail setup/func/slow_1p08V_125C: -0.094844 ns, u_channel_3.bist_addr[6]$_DFF_PP0_/Q
                     to u_quadrant_3/bist_addr[6]; 1 of 9427 endpoints miss
  FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 13 pins over; worst
                     u_quadrant_0/out_data[7] 360.7 fF (at most 300)
                     fail port_buffers: 182 ports meet logic with no buffer or pad between
  ERROR lvs          error inside/eoc_quadrant: nothing shows that this macro is clean
  FAIL  gatesim      0 of 24: eoc_bist_collar.sv:100: Assertion failed ... no_consecutive_reads
  FAIL  drc          fail rule/metal1_pin_Offgrid: 8192 markers
  FAIL  levels       fail eoc_quadrant: no run of its own has judged this GDS
  PASS  ir           VDD 0.45% of the supply, over its 6 taps (limit 0.8%)

Diagnosis and fixes:

- gatesim: from a random start the quadrant's op registers hold arbitrary values until the
  synchronous reset has travelled in, and the slot assertion fired at the second clock edge.
  The assertion now waits for a reset or a BIST run at the block pins (check_enable); gate
  simulation then passed 24 of 24 on the same netlist.
- drc: every marker lies in a cell of the kit's SRAM nested in a quadrant, whose Metal1 pins
  are drawn on a 1 nm grid. Sign-off leaves the kit macro out at the top cell but not inside a
  hardened block. Listed as a tool item; check_pin_grid.py stands in.
- lvs and levels: the quadrant's own passing run on the same GDS is needed first; the first
  quadrant run was on the earlier 3000 um outline.
- slack: the channel register for Q3's BIST bus is placed too far from Q3's pins. Capacitance:
  the quadrant's stream outputs drive the 3 mm run to the center unbuffered. Port buffers:
  the flow did not buffer every port. These go to the flow.
- IR drop: the quadrant rails carry only the power that the quadrant's Liberty states until the
  quadrant's own run passes, so the VDD_Qn figures are estimates.

Figures: 18,247 synthesized cells without the quadrants, 88% utilization of the core with the
quadrants, 44.0 mW on the workload, clk latency 4.64 ns and skew 0.358 ns at the top's registers.
