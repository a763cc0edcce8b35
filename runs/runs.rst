Runs
====

Every layout run that decided something, at the slow corner unless noted. Slack is in ns
after extraction where the stage is routed, and against ideal clocks at placement. Overflow
counts global-route edges over their derated capacity (all of them kept free tracks). DRC is
the router's checker after detailed routing. Area is the design area over the core.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold (fast)
     - overflow
     - DRC
     - area
   * - place-5ctx
     - eoc_quadrant
     - detailed placement
     - +1.535
     - 0
     - n/a
     - n/a
     - n/a
     - 65%
   * - place-5ctx
     - recife_eoc
     - detailed placement
     - -0.084
     - -0.084
     - n/a
     - n/a
     - n/a
     - center 42%
   * - route-5ctx
     - eoc_quadrant
     - GDS
     - +1.004
     - 0
     - +0.025
     - 19 edges
     - 0
     - 68%
   * - route-5ctx
     - recife_eoc
     - GDS
     - +0.259
     - 0
     - +0.033
     - 57 edges
     - 0
     - 82%
   * - route-6ctx
     - eoc_quadrant
     - GDS
     - +0.570
     - 0
     - +0.028
     - n/a
     - 0
     - 76%
   * - route-aligned
     - recife_eoc
     - GDS
     - +0.136
     - 0
     - +0.048
     - 84 edges
     - 0
     - 83%
   * - rebalanced
     - eoc_quadrant
     - GDS
     - +0.762
     - 0
     - +0.024
     - n/a
     - 0
     - 70.7% (64.9% placed)
   * - rebalanced
     - recife_eoc
     - GDS
     - +0.229
     - 0
     - +0.053
     - 41 edges
     - 0
     - center 63.9% (61.8% placed)
   * - final
     - eoc_quadrant
     - GDS
     - +0.793
     - 0
     - +0.055
     - n/a
     - 0
     - 72%
   * - final
     - recife_eoc
     - GDS
     - +0.147
     - 0
     - +0.068
     - see report
     - 0
     - 88% with the quadrants
   * - deep-pins
     - eoc_quadrant
     - GDS, sign-off PASS
     - +0.504
     - 0
     - +0.058
     - 894 edges
     - 0
     - 70.3% (65.2% placed)
   * - deep-pins
     - recife_eoc
     - GDS, sign-off PASS
     - +0.414
     - 0
     - +0.042
     - 59 edges
     - 0
     - center 63.8% (61.7% placed)

   * - transitions
     - eoc_quadrant
     - GDS, sign-off PASS
     - +0.559
     - 0
     - +0.086
     - 189 edges
     - 0
     - 71.7% (65.4% placed)
   * - transitions
     - recife_eoc
     - GDS, sign-off PASS
     - +0.359
     - 0
     - +0.072
     - 47 edges
     - 0
     - center 64.1% (62.3% placed)
   * - new machine
     - eoc_quadrant
     - GDS, sign-off PASS
     - +0.559
     - 0
     - +0.086
     - 189 edges
     - 0
     - 71.7% (65.4% placed)
   * - new machine
     - recife_eoc
     - GDS, sign-off PASS
     - +0.359
     - 0
     - +0.072
     - 47 edges
     - 0
     - center 64.1% (62.3% placed)
   * - clock trees
     - eoc_quadrant
     - GDS, sign-off PASS
     - +0.962
     - 0
     - +0.051
     - 103 edges
     - 0
     - 69.0% (65.4% placed)
   * - clock trees
     - recife_eoc
     - GDS, sign-off PASS
     - +0.596
     - 0
     - +0.072
     - 55 edges
     - 0
     - center 63.5% (62.1% placed)
   * - tap drivers
     - recife_eoc
     - GDS, sign-off PASS
     - +0.740
     - 0
     - +0.034
     - 61 edges
     - 0
     - center 63.5% (62.1% placed)
   * - outline 155
     - eoc_quadrant
     - GDS, sign-off PASS
     - +1.066
     - 0
     - +0.054
     - 15 edges
     - 0
     - 65.0% (61.7% placed)
   * - outline 155
     - recife_eoc
     - GDS, sign-off PASS
     - +0.307
     - 0
     - +0.067
     - 132 edges
     - 0
     - center 63.4% (62.1% placed)
   * - power 1.1
     - eoc_quadrant
     - GDS, sign-off PASS
     - +0.969
     - 0
     - +0.049
     - 44 edges
     - 0
     - 65.5% (61.7% placed)
   * - power 1.1
     - recife_eoc
     - GDS, sign-off PASS
     - +0.002
     - 0
     - +0.049
     - 126 edges
     - 0
     - center 66.8% (62.2% placed)
   * - eco, first repair
     - recife_eoc
     - ECO routed
     - -0.247
     - -0.247
     - +0.067
     - 82 edges (incr.)
     - 0
     - center, 197 cells added
   * - eco, start kept
     - recife_eoc
     - ECO routed
     - -0.819
     - -0.857
     - +0.014
     - 48 edges (incr.)
     - 0
     - center, 197 cells added
   * - eco, placed by query
     - recife_eoc
     - ECO routed
     - -0.173
     - -0.173
     - -0.009
     - 39 edges (incr.)
     - 0
     - center, 197 cells added
   * - eco, stop register
     - recife_eoc
     - ECO routed, skew 0.804
     - +0.019
     - 0
     - +0.016
     - 22 edges (incr.)
     - 0
     - center, 197 cells added
   * - eco, lent gate chains
     - recife_eoc
     - ECO routed
     - -0.061
     - -0.072
     - +0.052
     - 30 edges (incr.)
     - 0
     - center, 197 cells added
   * - eco, stop buffer
     - recife_eoc
     - ECO routed
     - +0.041
     - 0
     - +0.051
     - 18 edges (incr.)
     - 0
     - center, 197 cells added
   * - eco 1.2
     - recife_eoc
     - GDS, sign-off PASS
     - +0.043
     - 0
     - +0.051
     - 37 edges (incr.); fresh: none
     - 0
     - center, 197 cells added

   * - 1.3 vias, both levels
     - recife_eoc
     - GDS
     - -0.447
     - n/a
     - +0.047
     - 64 edges
     - 0
     - center
   * - 1.3 vias, quadrant alone
     - recife_eoc
     - GDS
     - -1.265
     - n/a
     - +0.052
     - 88 edges
     - 0
     - center
   * - 1.3 hold 0.08
     - recife_eoc
     - GDS, sign-off timing
     - +0.066
     - 0
     - +0.093
     - 77 edges
     - 0
     - center, 1,403 cells more
   * - 1.3 hold 0.07
     - recife_eoc
     - GDS, sign-off timing
     - +0.075
     - 0
     - +0.070
     - 77 edges
     - 0
     - center
   * - 1.3 bypass in synthesis
     - recife_eoc
     - global route failed
     - n/a
     - n/a
     - n/a
     - 146 and 440 gcells
     - n/a
     - center
   * - base 1.3
     - eoc_quadrant
     - GDS, sign-off PASS
     - +1.173
     - 0
     - +0.065
     - 4 edges
     - 0
     - 67%
   * - base 1.3
     - recife_eoc
     - GDS, sign-off PASS
     - +0.193
     - 0
     - +0.073
     - 77 edges
     - 0
     - center 67.1%
   * - 1.4 seed 1
     - recife_eoc
     - global route failed
     - -1.834 (tree)
     - -44.903
     - +0.033
     - failed
     - n/a
     - center
   * - 1.4 seed 2
     - recife_eoc
     - GDS
     - -0.171
     - -1.184
     - +0.074
     - 182 edges
     - 0
     - center
   * - 1.4 FIFO inputs at the edge
     - recife_eoc
     - detailed route stopped
     - +0.389 (global route)
     - 0
     - +0.059
     - 304 edges
     - 100 after 10 min
     - center
   * - 1.4 channel registers
     - recife_eoc
     - GDS
     - -0.067
     - -0.067
     - +0.063
     - 150 edges
     - 0
     - center
   * - 1.4 hold cells trimmed below 0.25
     - recife_eoc
     - GDS
     - -0.391
     - n/a
     - +0.063
     - 150 edges
     - 0
     - center
   * - 1.4 register block without inferred gates
     - recife_eoc
     - global route failed at seeds 1, 2 and 3
     - -3.018 (tree, seed 2)
     - n/a
     - +0.050
     - failed
     - n/a
     - center
   * - base 1.4
     - eoc_quadrant
     - GDS, sign-off PASS
     - +1.017
     - 0
     - +0.054
     - 2 edges
     - 0
     - 68%
   * - base 1.4
     - recife_eoc
     - GDS
     - +0.157
     - 0
     - +0.074
     - 150 edges
     - 0
     - center

The rows "new machine" are the layouts that ``make flow`` built from commit 893ba7f on a
replaced machine: the same cell counts, slack and pictures as the rows "transitions", and whole
sign-off passed again at both levels with the same figures (``runs/signoff.csv`` unchanged then), the
kit's DRC with its extra rules taking 41 and 39 minutes::

  PASS  drc          3 of 3 items passed, 2462 s
  SIGNOFF PASS eoc_quadrant: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  PASS  drc          3 of 3 items passed, 2324 s
  SIGNOFF PASS recife_eoc: 31 passed; not applicable: frozen, rebuilt, faults

The rows "clock trees" are the layouts of commit 0921d95, whose clock stages build the trees
without a fixed repeater spacing and balance the top's taps on both corners; both levels passed
whole sign-off with ``--record`` (run record "Clock trees without fixed repeater spacing").

The row "tap drivers" is the top's layout of commit 7bf8ff4, whose clock stage puts each tap's
delay chain ahead of the tap's own driver; the quadrant's layout is the same as in the rows
"clock trees". The top passed whole sign-off with ``--record`` (setup +0.443 ns, hold +0.072 ns;
run record "Tap delay chains ahead of the tap drivers"). Its flow hold figure is a scan input
that the flow's constraints leave free; sign-off's shift mode reads +0.072 ns.

The rows "outline 155" are the layouts of the outline derived from the placed areas at RTL freeze,
155 rows high. A first whole run of the top failed ``drc`` (killed at its time-out) and ``lvs``
and ``levels`` (the quadrant's GDS had been rewritten since its run). With GDS files written
without time stamps (commit 57ed923), both levels passed whole sign-off with ``--record`` on one
build. The top's routed stages extract as sign-off does from here on, so its flow slack reads
below sign-off's (+0.307 ns against +0.432 ns); earlier rows read above it (run record "Outline
for 62% utilization").

The rows "power 1.1" are the clock-gated layouts of release 1.1 (commit 818515e, the same at
a8c28f5). Both levels passed whole sign-off with ``--record`` (quadrant setup +1.050 ns, top
+0.224 ns; run record "Power recovery").

The rows "1.3 ..." and "base 1.3" are the layouts of release 1.3 (run record "New base layouts of
release 1.3"). "vias" narrowed the power grid's via stacks under the TopMetal1 straps: at both
levels, and in the quadrant alone; the quadrant then left no edge over the adjusted capacity,
but its clock insertion moved by 0.27 ns and the top's setup failed. "hold 0.08" and "hold 0.07"
repaired the top's final stage to those hold margins: sign-off read setup +0.165 and +0.186 ns.
"bypass in synthesis" rebuilt the reset bypass as one multiplexer in the synthesized netlist, and
the new placement failed global route twice. "base 1.3" is the layout taken, with the reset
bypass edited in the final stage, six hold pads and a setup aim of 0.25 ns at the top; both
levels passed whole sign-off with ``--record``: quadrant setup +1.192 ns, hold +0.071 ns,
18.95 mW; top setup +0.271 ns ``func`` and +1.950 ns ``shift``, hold +0.076 ns, 95.85 mW for the block (record commit 8993f47).

The rows "1.4 ..." and "base 1.4" are the layouts of release 1.4 (run record "Release 1.4:
mended defects of release 1.3 and new layouts"). "seed 1" is the unchanged flow on the mended
sources, "seed 2" the other placement draw. "FIFO inputs at the edge" moved the receive FIFOs'
input registers to the center's edges, "channel registers" the channel registers of Q0 and Q3
out of the center's middle. "hold cells trimmed below 0.25" swapped hold cells on every path
under the final stage's setup aim. "register block without inferred gates" kept synthesis from
gating the register block's pclk registers, which the top's placement took into the failing
outcome at three seeds. "base 1.4" is the layout taken, with hold cells swapped only on failing
paths and the pclk reset synchronizer's stages on one clock leaf.

Records
-------

Each record below gives the failing paths or report lines, the diagnosis, the fix and the
figures before and after, in the order of the runs:

- "First placement at 6.25 ns"
- "Context count from the first synthesis"
- "Stamping fault at the quadrant pins"
- "First whole sign-off of the quadrant"
- "Floorplan rebalanced toward 62%"
- "First whole sign-off of the top"
- "Electrical repair and hold on the link outputs"
- "Whole sign-off of the quadrant, runs 2 to 4"
- "Second whole sign-off of the top, and the interface pins"
- "Transitions, the flow's extraction and shift timing across the hierarchy"
- "Metal density: a block-level fill trial"
- "Clock trees without fixed repeater spacing"
- "Tap delay chains ahead of the tap drivers"
- "Flow against sign-off on the top's long wires"
- "Outline for 62% utilization"
- "Release 1.0 from a clean checkout"
- "Power recovery"
- "Release 1.1 from a clean checkout"
- "Link test ECO"
- "Release 1.2 from a clean checkout"
- "Decap cells and the kit's DRC"
- "New base layouts of release 1.3"
- "Release 1.3 from a clean checkout"
- "Release 1.4: mended defects of release 1.3 and new layouts"

The cell counts of the first synthesis are in "Cell counts at synthesis", the project's own
checks in "Own checks on the routed netlists", and the surviving mutants in "Surviving mutants
of both levels".
