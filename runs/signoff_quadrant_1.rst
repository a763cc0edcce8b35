First whole sign-off of the quadrant
====================================

The whole sign-off ran on the quadrant's routed layout at six contexts with the aligned RTL
(3000 um outline, before the floorplan was rebalanced), in 34 minutes, most of them in the kit's
extra DRC rules on one core. Verdict: SIGNOFF FAIL, 25 checks passed; failed: coverage, mutants,
electrical, record.

Excerpt of the report::

  PASS  slack        30 of 30 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  FAIL  electrical   16 of 19 items passed
        fail slew/func/slow_1p08V_125C: 7 pins over; worst
          g_region[0].u_region.u_buffer_ctrl.match_word[27]$_DFF_P_/RESET_B 2.781 ns (at most 2.507)
        fail port_buffers: 11 ports meet logic with no buffer or pad between: bist_active,
          bist_pass[3], bx_count[0], bx_count[1], bx_count[6] and 6 more
  FAIL  coverage     fail branches: 87.778 % (at least 90)
  FAIL  mutants      fail all: 46.667 % (at least 85), 14 of 30 caught
                     fail control: 40 % (at least 70), 8 of 20 caught
  FAIL  record       runs/signoff.csv has no row for eoc_quadrant

Diagnosis and fixes:

- Coverage and mutants: the quadrant's configuration ran only the workload run of the top's
  bench. With all twelve runs the mutants reached 25 of 30 (83%), and control passed; a BIST
  pattern bit stuck high survived until the planted fault became a stuck-at-1 in an odd bit.
- Slew: flops without a reset in the RTL have their RESET_B tied, and one tie net fanned out
  too far. Port buffers: repair left some inputs and outputs without a buffer. Both go to the
  flow (tie fanout and buffer_ports at every port).
- Record: no figures had been recorded; runs/signoff.csv is written with --record once the
  figures settle.

Figures of the run: 27,926 synthesized cells, core 1.664 mm2, cell area 1.070 mm2, power
31.7 mW on the workload, setup and hold met at both corners.
