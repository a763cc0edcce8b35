New base layouts of release 1.3
===============================

Release 1.3 lays out both levels again from sources that hold the link test in the RTL and
the testbench, as a new base for later changes in metal only. Both levels get spare cells
(Recife-EOC Specification, Spare cells), the fill takes decap cells (run record "Decap cells
and the kit's DRC"), and the top's bottom edge and its global route were worked on (Floorplan,
Room along the bottom edge). The pins, pin order, outline and quadrant places are those of
release 1.2. Figures are from the layouts that ``make flow`` builds at commit 8993f47 and
from the ``--record`` sign-off runs on them with the kit's extra DRC rules; "release 1.2" is
its quadrant and its link test ECO top (commit f211b4f), whose layouts were built again here
at that commit (``make eco``) and came back with the GDS md5 sums of that release's record.

What filled the bottom rows
---------------------------

The rows of the bottom strip under the center (x 6,488.64 to 8,021.28 um) were 72 to 80%
full in release 1.2. By kind of cell, as a share of the row's length (fillers and decap not
counted; registers and clock gates, logic from synthesis, hold cells, tie cells, spares, and
the buffers of repair, ports and clock with the antenna diodes as "other"):

====================  =======  ======  =========  ======  ======  ======  ======  ======
row (y, um)           release  used    registers  logic   hold    tie     spares  other
====================  =======  ======  =========  ======  ======  ======  ======  ======
3.78 (bottom row)     1.2      72.3%   24.5%      9.6%    19.4%   0       0       18.9%
3.78                  1.3      70.7%   20.6%      9.3%    21.0%   0       0       19.9%
18.90                 1.2      75.3%   35.5%      18.8%   9.8%    0.6%    0       10.6%
18.90                 1.3      77.8%   33.2%      14.1%   9.4%    0.1%    11.4%   9.5%
30.24                 1.2      79.6%   29.2%      17.4%   16.8%   3.9%    0       12.3%
30.24                 1.3      80.9%   43.1%      11.0%   13.0%   1.0%    0       12.7%
34.02 (under SRAMs)   1.2      79.4%   18.0%      8.0%    17.9%   19.3%   0       16.2%
34.02                 1.3      80.6%   29.2%      11.3%   20.6%   3.3%    0       16.2%
====================  =======  ======  =========  ======  ======  ======  ======  ======

The tie cells were the SRAMs' constant pins, one tie for each of about 110 pins of each link
FIFO SRAM; the hold cells of the bottom row belong to the bottom-edge inputs. Three changes
followed: shared SRAM ties (one for eight pins), hold cells moved up from the bottom two rows,
and the lower SRAMs raised by four rows. The raise was dropped again (see below). The ties
of the row under the SRAMs went from 19.3% to 3.3%, and registers and hold cells took that
room. The spare groups of the bottom strip under the center take 11.4% of row 18.90 and of the
other rows of their groups. The fullest 50 um stretch is still 100% in the bottom row and
elsewhere:

.. list-table::
   :header-rows: 1

   * - figure (floorplan check ``rows``, routed top)
     - release 1.2
     - release 1.3
   * - fullest 50 um stretch of any row
     - 100% (ROW_0 at x 6475)
     - 100% (ROW_0 at x 6475: three register block cells, a buffer and a gate)
   * - separate stretches above 87.5%, whole top
     - 1,773
     - 1,807
   * - separate stretches above 87.5%, bottom 40 um
     - 219
     - 203

The bound of 87.5% is not met and is a listed miss of the floorplan check. Detailed
placement packs cells into full rows at global placement's target density of 0.8, with empty
rows around them (``runs/recife_eoc_row_density.png``, against
``runs/recife_eoc_row_density_1_2.png`` for release 1.2; grey up to 60%, then green, yellow,
orange and red above the bound). Cell padding of 0.137 times each cell's width would hold the
bound, but in two trials it raised the top's global route overflow from 14 edges to 256 and
354 edges; a target density of 0.65 gave 233. Neither was kept.

Global route
------------

Release 1.2's global route stage ended with 126 gcell edges over the adjusted capacity, 46
of them without free tracks, and its quadrant with 44, all with free tracks. The causes found
and the fixes, in the order they were tried (each trial at global route on the same netlist):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - change
     - top: edges over, without free tracks
     - quadrant
   * - release 1.2 flow, new sources, spares
     - 95, 81 (tightest at the Q2 gap)
     - 54, 0
   * - clamp gates and their enable logic kept to one strip
     - 19, 14
     -
   * - cells that repairs leave over a quadrant moved to a strip; reserves 0.55, 0.4, 0.1
     - 15, 7
     - 11, 0
   * - quadrant tree without the double-spacing rule
     -
     - 4, 0
   * - bottom-edge pins of release 1.2 restored (the pin placer had moved 177)
     - 187 to 304, 19 to 92; global route failed in two runs
     -
   * - lower SRAMs back in their row (no four-row raise): the layout taken
     - 77, 0
     - 4, 0
   * - power grid via stacks of four cuts under the TopMetal1 straps (see below)
     - 64, 0 with both levels changed; global route failed with the quadrant alone changed
     - 0

In release 1.2's top, nets from the bottom strip to the top strip crossed Q2 through a gap in
its abstract where no horizontal track is free: Q3's clamp gates and the gate behind their
enable had been legalized into both strips. With the release 1.2 pins, the lower left corner
of the center, where Q1's interface, Q0's wires along both strips and the register block's
ports meet, is the tightest place; the four-row raise of the SRAMs made it fail.

The congestion report then showed a second cause: vertical edges with a capacity of only 2 to
5 tracks, all under the TopMetal1 straps of the power grid, where each rail's via stack is as
wide as the 6 um strap and closes Metal2 and Metal4 there. The quadrant's four remaining edges
all lie under such straps or next to them. Stacks of four cuts a layer cleared the quadrant
(no edge left) and took the top to 64 edges, all at the center's lower left corner. But the
new placement gave the quadrant's clock tree 0.27 ns more insertion delay, so that its timing
views moved every port arc by about 0.5 ns; with the quadrant changed alone, the top's setup
fell to -1.27 ns in the flow and its global route failed. The change was not kept.

The target of no overflow at the end of the global route stage is not met: 77 gcell edges at
the top (90 tracks) and 4 in the quadrant (4 tracks) remain over the adjusted capacity, every
one with free tracks, and detailed routing ends clean at both levels. Three further trials did
not help: soft blockages at the center's lower corners (135 edges, 13 without free tracks),
the reserves of release 1.2 at the top (308, 38), and cell padding (above).

The top's routability is also fragile: the netlist of the first reset fix below, which differs
from the taken one by five gates, gave a new placement whose global route failed (GRT-0116
at 146 and then 440 gcells, over Q1's right edge and the center's lower left corner).

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - quadrant
     - top
   * - grid points, groups
     - 64 points, 56 groups (8 points on the SRAMs' row have no room)
     - 102 points, 98 groups: 20 in the center, 41 in the bottom strip, 37 in the top strip
       (4 center points on the link FIFO SRAMs have no room)
   * - cells, area
     - 1,120, 14,529 um2 (four quadrants: 4,480)
     - 1,960, 25,426 um2
   * - farthest logic cell from a spare of its type
     - 217.2 um (``mux2_1``)
     - 214.5 um (``dlygate4sd3_1``), against 240 um
   * - utilization without and with spares
     - 61.6%, 62.3%
     - center 62.1%, 62.7%
   * - spares in scan chains
     - none
     - none

Reset bypass and hold at the top
--------------------------------

The first full check of the new top failed sign-off's ``crossings``: ``rst_n`` reached the
clear pins of 1,610 registers in ``func`` mode (``reset/rst_n: rst_n reaches
u_apb_regs.u_settings_gate.u_cell.GATE, which is no flip-flop ... and 1335 more``). Synthesis
had built the choice ``scan_mode ? rst_n : second_stage`` of the clk reset synchronizer of
gates with a consensus term (``rst_n`` AND ``second_stage``), where release 1.2's netlist had
a multiplexer cell. The final stage now puts one ``sg13g2_mux2_1`` and an inverter in place of
those five gates (Recife-EOC Design Review, case 33); the pclk synchronizer already had a
multiplexer. Rebuilding the choice in the synthesized netlist instead gave the top a new
placement, whose global route failed (above), so the edit stays in the final stage, where
the cells around keep their places.

Sign-off's hold of the first layouts was +0.068 ns, 3 ps below release 1.2, on the
synchronizer ``u_apb_regs.u_status_ack_sync`` (first stage to second). Two hold margins for the
final stage's repair were tried and dropped: 0.08 ns padded 1,403 endpoints and left setup
+0.165 ns, 0.07 ns gave setup +0.186 ns (against +0.231 ns), both on the input
``ttc_trigger`` to ``u_crossing_counter.trig_valid[0]`` at the west tap. The final stage now
gives one delay cell to each endpoint under +0.075 ns of hold (flow reading) with over 1 ns of
setup to spare, reset synchronizers excepted: six endpoints, among them the three handshake
synchronizers and ``u_quadrant_0/mx_data[7]``.

The flat check then read -0.079 ns on ``mx_ready[10]`` (the flow +0.103 ns): the clamp
enable of Q2 runs from ``u_clamp_2.isolated`` in the center over about 2 mm to the clamp gate
at the top edge, and the kit's Liberty, which the flat check reads, takes the pin capacitance
at the top of its ranges. The final stage's setup aim at the top went from 0.1 to 0.25 ns;
the flat check then reads +0.026 ns on the same path, 17 ps below release 1.2's +0.043 ns,
and sign-off's figures did not move.

Pins and outline
----------------

``make compare-pins PINS_REFERENCE=<release 1.2 build>`` compares the hand-off LEF pin
sections of both levels with release 1.2's without the ``ANTENNA`` lines (which describe the
wiring inside a level), macro class, origin and size included::

  python3 scripts/pin_sections.py .../eoc_quadrant/views/eoc_quadrant.lef build/eoc_quadrant/views/eoc_quadrant.lef
  PASS: 235 pins in .../eoc_quadrant.lef, 235 in build/eoc_quadrant/views/eoc_quadrant.lef, 0 lines differ
  python3 scripts/pin_sections.py .../recife_eoc_eco/views/recife_eoc.lef build/recife_eoc/views/recife_eoc.lef
  PASS: 746 pins in .../recife_eoc.lef, 746 in build/recife_eoc/views/recife_eoc.lef, 0 lines differ

The diff is empty. With one pin moved by a track in a copy of the quadrant's LEF, the script
prints the changed ``RECT`` line and fails. The first layouts of this release had let the pin
placer place the bottom-edge ports again, which moved 177 of them; the bottom edge is now
placed from a table of release 1.2's pins (``flow/recife_eoc/bottom_pins.tsv``).

Sign-off with ``--record``
--------------------------

Both levels ran whole with ``--record`` and the kit's extra DRC rules on one build, quadrant
first. Its layouts are those that ``make flow`` builds at 8993f47 (GDS md5 sums: quadrant
``9599ba055a39ca2e56c4222f5e7f30d9``, top ``6086f1190e30de79799148f48912c376``). Excerpts::

  eoc_quadrant
  PASS  crossings    2 of 2 items passed, 243 s
  PASS  equiv        6 of 6 items passed, 306 s
  PASS  lvs          10 of 10 items passed, 598 s
  PASS  power        3 of 3 items passed, 623 s
  PASS  mutants      2 of 2 items passed, 1259 s
  PASS  drc          3 of 3 items passed, 3577 s
  figures: ... power_mw=18.953 period_ns=6.25 setup_slack_ns=1.1919 hold_slack_ns=0.071146 ...
  SIGNOFF PASS eoc_quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  recife_eoc
  PASS  crossings    6 of 6 items passed
  PASS  slack        setup/func/slow 0.27141 ns, u_quadrant_0/bist_pass[2] to u_mbist.pass_sample[2]
                     output_setup/func/slow 0.71951 ns, u_clamp_2.isolated to mx_ready[10]
                     setup/shift/slow 1.9501 ns; hold/func/fast 0.076 ns
  PASS  ir           VDD 0.18983 %, VDD_Qn 0.065917 %, VSS 0.2815 % (at most 0.8)
  PASS  mutants      2 of 2 items passed, 1950 s
  PASS  drc          3 of 3 items passed, 6408 s (862 KLayout rules)
  PASS  levels       eoc_quadrant: build/signoff/eoc_quadrant/report.json says PASS
  PASS  goals        power_mw: 95.853 (at most 125)
  figures: ... power_mw=95.853 period_ns=6.25 setup_slack_ns=0.27141 hold_slack_ns=0.076006 ...
  SIGNOFF PASS recife_eoc: 30 passed; not applicable: frozen, rebuilt, faults, record

The spare cells needed no declaration in either configuration: ``structure``, ``equiv``,
``rtl``, ``lvs``, ``gatesim`` and ``power`` pass with them in, and the scan chains leave them
out. Own checks on the same build (``make own-checks``): flat timing ``func`` setup +0.026 ns
and hold +0.043 ns, ``shift`` +1.861 ns and +0.043 ns, clk skew 0.460 and 0.185 ns over 51,670
registers, 19 chains shift their length, netlist BIST ``000fffff`` (``000ffdff`` with the
planted fault), five four-state runs with no unknown output, equivalence of both levels, 0
strict antenna markers. The flat check counts the spare cells' 5,152 open outputs apart from
the 53 other drivers without parasitics (repair's inverters and buffers with no load).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.2
     - release 1.3
   * - cells routed, fill and decap not counted
     - quadrant 41,246; top 29,303
     - quadrant 41,609, of them 1,120 spares; top 30,231, of them 1,960 spares
   * - cells synthesized (sign-off ``size``)
     - quadrant 28,053; top 18,356
     - quadrant 28,053; top 18,356
   * - spare groups
     - none
     - quadrant 56, top 98 (322 in the block)
   * - utilization at detailed placement, without and with spares
     - quadrant 61.7%; center 62.2%
     - quadrant 61.6%, 62.3%; center 62.1%, 62.7%
   * - utilization routed
     - quadrant 65.5%; center 66.8%
     - quadrant 66.2%; center 67.1%
   * - fullest 50 um row stretch at the top, stretches over 87.5% in the bottom 40 um
     - 100%, 219
     - 100%, 203
   * - global route stage, edges over the adjusted capacity (without free tracks)
     - top 126 (46); quadrant 44 (0)
     - top 77 (0); quadrant 4 (0)
   * - setup, sign-off
     - quadrant +1.050 ns; top +0.231 ns ``func``, +1.678 ns ``shift``
     - quadrant +1.192 ns; top +0.271 ns ``func``, +1.950 ns ``shift``
   * - hold, sign-off
     - quadrant +0.038 ns; top +0.071 ns
     - quadrant +0.071 ns; top +0.076 ns
   * - flat timing (own check)
     - setup +0.043 ns, hold +0.013 ns; ``shift`` +1.553 ns, +0.013 ns
     - setup +0.026 ns, hold +0.043 ns; ``shift`` +1.861 ns, +0.043 ns
   * - clk skew (own check), slow and fast
     - 0.582 ns, 0.300 ns
     - 0.460 ns, 0.185 ns
   * - power at the peak workload (typical corner)
     - block 95.59 mW; quadrant 18.66 mW
     - block 95.85 mW; quadrant 18.95 mW; the top's own cells 20.04 mW (release 1.2: 20.95 mW)
   * - IR drop at 1.25 times the workload's power, VDD, VDD_Qn, VSS
     - 0.28%, 0.11%, 0.42%
     - 0.24%, 0.13%, 0.40%
   * - decap cells (``decap_8``, ``decap_4``)
     - none
     - quadrant 29,385 and 5,239; top 54,955 and 3,086
   * - kit DRC and LVS with the extra rules
     - no marker
     - no marker (862 rules; quadrant 3,577 s, top 6,408 s)

Not met, and listed
-------------------

- Global route: the stage ends with 77 gcell edges over the adjusted capacity at the top and
  4 in the quadrant, against none asked. Every one has free tracks, and detailed routing ends
  with no violation. Limits: the center's lower left corner, where Q0's strip wires, Q1's
  interface and the register block's pins of release 1.2 meet, and the power grid's via stacks
  under the TopMetal1 straps (above).
- Rows: the fullest 50 um stretch at the top is 100% against 87.5%; 1,807 stretches are over
  the bound, 203 of them in the bottom 40 um. Limit: detailed placement fills rows to the end
  at the placer's density, and padding or a lower density raised the global route overflow.
- Flat setup: +0.026 ns against release 1.2's +0.043 ns, on ``mx_ready[10]`` (Q2's clamp
  enable over about 2 mm of wire); sign-off's setup is +0.271 ns.
- A bus-wide change near the link assigner, such as release 1.2's 64 ORs, needs the groups of
  a wider area (design review case 31).
