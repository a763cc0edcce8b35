Release 1.4: mended defects of release 1.3 and new layouts
==========================================================

Release 1.3 was simulated at its ports and its clock and reset crossings were read against
the documents. Four defects of the RTL and one of the UPF were found at legal input. Each is
mended at its cause, and the testbench has a part for each that fails on release 1.3 and
passes now. The mends change the quadrant (drain sequencer, BIST collar) and the top (BIST
collar, register block), so both levels were laid out again from the mended sources rather
than changed in metal on the spare cells: the collar alone needs two new flip-flops at each of
the 20 SRAMs. The pins, pin order, outline, quadrant places and spare grid are those of
release 1.3.

Defects and tests
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - defect
     - cause and mend
     - test (first error on release 1.3, result now)
   * - a section loses hits when its start word waits for room
     - ``eoc_quadrant_out``: the drain's region register stepped on in ``DRAIN_START`` while
       the start word waited for credit, passing over non-empty regions. The step is now
       taken only with the start word.
     - ctx_overflow, frames queued behind two links: "frame 10 quadrant 0: hit 0b000006 out
       of region order"; passes
   * - frame words on the links after a BIST run is cleared before done
     - ``eoc_bist_collar``: read data valid rose with march reads too, and the last ones in
       the operation pipe reached the link serializer after the stop fell. It now follows
       functional reads only, in all 20 collars.
     - enable_midtraffic, BIST cleared after about 900 and 2,000 cycles: "link_valid f
       before any trigger since the clk reset"; passes
   * - a status read just after a reset of the pclk domain ends with ``apb_pslverr``
     - ``eoc_apb_regs``: the running flag's synchronizer was reset to 0 with the pclk domain.
       The three synchronizers into pclk now have no reset and follow the clk side.
     - reset_pclk, reads from each pclk edge around a 4-cycle ``presetn``: "pslverr 1 after
       6 wait states, 0 expected"; passes
   * - a reset of the clk domain changes the held status word while the pclk side takes it
     - ``eoc_apb_regs``: the status gate opened on every clk edge in reset. The held word
       now takes no clock in reset.
     - apb_clk_held, ``rst_n`` swept over a ``TRIGGERS`` read: "00000000, 00040016 before
       the reset" without error; passes
   * - the UPF names another signal than the clamps' enable
     - ``upf/recife_eoc.upf`` named ``isolation[q]``, sense high. It now names
       ``u_clamp_N/enable``, sense low, and describes the scan-mode override.
     - own check ``upf-isolation``: 8 problems on release 1.3's UPF; passes

The testbench keeps its twelve runs: each part runs after the run's own part and restarts the
stimulus and both resets. The twelve runs took about 35 s together in the two-state simulator
on this machine (32.6 to 41.3 s over nine passes under varying load), against the sign-off
command's advice of 40 s. The part in enable_midtraffic holds a whole BIST run, which the bist
run cannot, because its planted stuck bit stays in SRAM 9 for the rest of that run.

Each test was run on the release 1.3 RTL and on the mended RTL before it was folded in, and
again after: every changed run fails on release 1.3 only in its new part.

Quadrant
--------

The quadrant's netlist differs from release 1.3's in the drain step and in the collars' two
new flip-flops each (11,873 registers, 8 more). Its layout came out of the unchanged flow with
a clock tree of one more level (12 against 11), 0.22 ns more insertion delay (1.79 to 1.95 ns
against 1.58 to 1.72 ns at the tree stage) and port arcs to match: the clock-to-output of
``out_data`` rose by 0.41 ns and the setup of ``trig_valid`` by 0.67 ns in the slow view. The
quadrant itself meets its budgets with more than 1.1 ns to spare; the top absorbs the rest
(below). Global routing ends with 2 gcell edges over the adjusted capacity (release 1.3: 4).

Top
---

Synthesis of the mended top gave 18,565 cells against 18,360. With the unchanged flow, global
placement took the other of its two outcomes: the first routing estimate came out at 1.45 of
the target (release 1.3: 0.89), cells were inflated, six timing-driven rounds (release 1.3:
one) moved 423 of receive FIFO 3's 620 cells some 3 mm toward Q3, setup read -1.83 ns after
the tree and global routing failed (GRT-0116 at 157% near x 10,685 um).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - trial on the mended top (stage reached)
     - setup after the tree
     - global route
   * - unchanged flow, seed 1
     - -1.834 ns
     - fails
   * - the same with release 1.3's quadrant views
     - -3.739 ns
     - fails
   * - without register spreading in global placement
     - not recorded
     - fails
   * - center units' registers mirrored into the center, placement again incrementally
     - not recorded
     - fails (1,260% at x 8,122 um)
   * - the same with a full second placement
     - not recorded
     - fails
   * - seed 2
     - +0.122 ns (wns 0)
     - 182 edges, all with free tracks
   * - seed 2, and the receive FIFOs' input registers at the center's edge
     - +0.032 ns
     - 304 edges; detailed routing still at 100 violations after ten minutes, stopped
   * - seed 2, and the channel registers of Q0 and Q3 out of the center's middle (taken)
     - +0.146 ns
     - 150 edges at the end of the stage, all with free tracks

With seed 2 the flow ended at -0.171 ns on ``u_channel_3.trig_valid``, which placement had
left at x 7,466 um in the middle of the center, 4.5 mm from Q3's pins, and on the receive
FIFOs' head registers. The placement stage now moves a channel register of Q0 or Q3 that lies
more than 300 um inside the center to the bottom strip at the center's edge, as the
Specification's floorplan has them; the flow then ended at -0.067 ns on receive FIFO 0's
``head_data[4]``, where two ``dlygate4sd2`` hold cells of the tree stage's hold repair sat on
the data pin that a short and a long path share (setup -0.067 ns, hold +0.28 ns). The final
stage now swaps such hold cells on a path that misses setup for the next smaller delay cell
while the endpoint keeps 0.075 ns of hold: two cells, setup +0.157 ns in the flow. Swapping on
every path under the final stage's aim of 0.25 ns moved the resized cells in legalization and
cost another path 0.4 ns after routing, so it is limited to failing paths.

Sign-off's timing of that layout read hold +0.067 ns, 4 ps under release 1.2, between the two
stages of the pclk reset synchronizer, which the tree had put on two leaves; the final stage
keeps hold cells out of a reset synchronizer. The second stage now takes its clock from the
first stage's leaf, and hold reads +0.075 ns.

Results
-------

Both levels passed whole sign-off with ``--record`` and the kit's extra DRC rules on the
layouts that ``make flow`` builds from commit bbc00cc (the later commits change the own checks'
cell models and documents only).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - release 1.4
   * - quadrant setup, hold (sign-off)
     - +1.192 ns, +0.071 ns
     - +1.146 ns, +0.070 ns
   * - top setup ``func``, ``shift``, hold (sign-off)
     - +0.271 ns, +1.950 ns, +0.076 ns
     - +0.270 ns, +0.704 ns, +0.075 ns
   * - flat setup, hold (own check)
     - +0.026 ns, +0.043 ns
     - +0.023 ns, +0.044 ns
   * - clk skew, slow and fast
     - 0.460 ns, 0.185 ns
     - 0.488 ns, 0.175 ns
   * - power: quadrant, block
     - 18.95 mW, 95.85 mW
     - 19.02 mW, 96.68 mW
   * - IR drop at the workload's power: quadrant VDD and VSS, top
     - 0.042%, 0.037%; top VDD 0.190%, VDD_Qn 0.066%, VSS 0.282%
     - 0.079%, 0.034%; top VDD 0.195%, VDD_Qn 0.066%, VSS 0.289%
   * - cells synthesized, quadrant and top
     - 28,053 and 18,356
     - 28,401 and 18,561
   * - global route: gcell edges over the adjusted capacity
     - quadrant 4, top 77
     - quadrant 2, top 150
   * - fullest 50 um row stretch at the top, stretches over 87.5%
     - 100%, 1,807
     - 100%, 1,887
   * - utilization at detailed placement, without and with spares
     - quadrant 61.6% and 62.3%, center 62.1% and 62.7%
     - quadrant 61.9% and 62.6%, center 62.3% and 62.8%
   * - farthest logic cell from a spare of its type
     - 217 um, 215 um
     - 221 um, 219 um
   * - mutants caught, quadrant and top
     - 28 of 30 and 18 of 20; 28 of 30 and 17 of 20
     - 28 of 30 and 18 of 20; 28 of 30 and 17 of 20

Quadrant sign-off, excerpt::

  PASS  gatesim      24 of 24 items passed, 1219 s
  PASS  mutants      2 of 2 items passed, 1745 s
  PASS  drc          3 of 3 items passed, 4152 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=19.018 ... setup_slack_ns=1.1464 hold_slack_ns=0.070233 ...
  SIGNOFF PASS eoc_quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top sign-off, excerpt::

  PASS  gatesim      24 of 24 items passed, 918 s
  PASS  ir           6 of 6 items passed, 1390 s
  PASS  mutants      2 of 2 items passed, 2293 s
  PASS  drc          3 of 3 items passed, 6032 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=96.675 ... setup_slack_ns=0.27038 hold_slack_ns=0.074913 ...
  SIGNOFF PASS recife_eoc: 30 passed; not applicable: frozen, rebuilt, faults, record

The pin sections of both levels' LEFs equal release 1.3's (``scripts/pin_sections.py``: 235 and
746 pins, 0 lines differ), so the pins, pin order and outline of release 1.2 hold.

Clean checkout
--------------

``.ci/run`` ran on a fresh clone of commit bbc00cc in a folder of its own, with an empty
``build/``, an empty home folder and only the machine's tool paths in the environment, and
ended with ``CI EXIT 0`` after 53 minutes. Its build wrote all 34 files of both levels' view
folders byte for byte the same as the build that the ``--record`` runs judged (GDS md5 quadrant
``427c12184b728aa9fd066c1e08d80dbb``, top ``b590197c6a001d9f26f241a79c3d6328``). No
``make signoff`` under the release bars was run from a clean checkout for this release.

Not met, and not checked
------------------------

- Global route overflow at the top rose from 77 to 150 gcell edges, all with free tracks, and
  detailed routing is clean. The top's placement has two outcomes, and each new netlist has
  to be tried: the mended one failed with seed 1, and a synthesis without clock gates in the
  register block failed with seeds 1, 2 and 3.
- Flat setup +0.023 ns on ``mx_ready[11]`` is 20 ps below release 1.2's +0.043 ns.
- Sign-off's ``shift`` setup fell from +1.950 to +0.704 ns, on ``rst_n`` to the clear pins of
  Q2's channel registers, which ``scan_mode`` connects to the raw reset and the constraints
  bound by 6.25 ns. The functional figures are not affected.
- The row stretch bound of 87.5% is not met (100%, 1,887 stretches).
- The twelve bench runs take about 35 s together on this machine, up to 41.3 s under load.
- A change in metal only on the spare cells was not tried: the collar's two new flip-flops at
  each of the 20 SRAMs alone would need 40 of the spare groups' flip-flops.
