# Recife-EOC

Recife-EOC is the end-of-column periphery of a hybrid pixel readout chip, in IHP SG13G2 at
160 MHz. It sits in a 14.51 mm by 0.655 mm strip between the pixel matrix and the pad row,
buffers every hit of sixteen column regions for the trigger latency, matches each trigger
against its window and sends the matching hits as one frame over four 16-bit output links.
It is built as two levels: the always-on top `recife_eoc` and the partition `eoc_quadrant`,
placed four times (Q2 and Q3 mirrored), each quadrant on its own supply. A link test mode
sends PRBS-7 on every enabled link, so that the links can be brought up before frames flow.
Both levels carry spare cells for later changes in metal only.

![recife_eoc routed, spare groups marked](runs/recife_eoc_routed.png)

![eoc_quadrant routed, spare groups marked](runs/eoc_quadrant_routed.png)

`make flow` draws these pictures from the routed layouts, with each spare group in red, and
the row density of the top's center (`runs/recife_eoc_row_density.png`).

The documents are in `doc/`: the Recife-EOC Specification, the Recife-EOC Interface (every
port and register), the Recife-EOC Integration Notes (hand-off views, outline and pins,
supplies, clocks, spare cells, and what chip assembly does) and the Recife-EOC Design Review
(the review table). Run records are in `runs/`; this release's are "New base layouts of
release 1.3" and "Release 1.3 from a clean checkout".

## Targets and results

This is release 1.3, a new base layout of both levels for later changes in metal only. The
link test of release 1.2 is now in the RTL and the testbench, both levels carry spare cells
(specification, Spare cells), the fill takes decap cells, and the top's bottom edge and its
global route were worked on; pins, pin order, outline and the quadrants' places are those of
release 1.2. Figures come from the layouts that `make flow` builds at commit 8993f47 and
from the `--record` sign-off runs of both levels on them, with the kit's extra DRC rules (run
record "New base layouts of release 1.3"), and from `make signoff` under the release bars
from a clean checkout (run record "Release 1.3 from a clean checkout"). Slack is at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.19 ns uncertainty after extraction, hold at the
fast corner. "1.2" gives the figure of release 1.2 where it differs.

| target | limit | measured | run |
|---|---|---|---|
| power at the peak workload | 125 mW for the block | block 95.85 mW (1.2: 95.59); each quadrant 18.95 mW (1.2: 18.66); the top's own cells 20.04 mW (1.2: 20.95); typical corner, spares and decap leakage included | sign-off `power` at both levels, `goals` at the top |
| clock `clk` | 6.25 ns (160 MHz); setup and hold not below release 1.2 | setup +1.192 ns quadrant (1.2: +1.050), +0.271 ns top `func` (1.2: +0.231), +1.950 ns `shift` (1.2: +1.678); hold +0.071 ns quadrant (1.2: +0.038), +0.076 ns top (1.2: +0.071) | whole sign-off of both levels |
| flat timing across the hierarchy | met, and not below release 1.2 | `func`: setup +0.026 ns slow, 17 ps below release 1.2's +0.043 ns (listed, see Open); hold +0.043 ns fast (1.2: +0.013); `shift`: +1.861 ns, +0.043 ns | own checks |
| data transitions | kit 2.5 ns, project 1.0 ns on data | met in both modes at every corner, both levels | sign-off `electrical` |
| setup / hold uncertainty, port budgets | 190 / 50 ps; 2.5, 3.1, 2.8, 25 ns | as set in every SDC (`sdc` passes at both levels) | sign-off |
| skew on `clk` across the strip | 0.7 ns | 0.460 ns slow, 0.185 ns fast, 51,670 registers (1.2: 0.582 and 0.300 ns) | own checks |
| utilization | 62%: within 0.5 points without spares, 1 point with them | quadrant 61.6% without spares, 62.3% with them; top center 62.1% and 62.7% (at detailed placement); 66.2% and 67.1% routed | floorplan check |
| spare cells | a group of each type within 240 um of every logic cell | quadrant 56 groups (1,120 cells), top 98 groups (1,960 cells), 6,440 in the block; farthest logic cell 217 um (quadrant) and 215 um (top) from a spare of its type | floorplan check `spares`, `grid`; `LEVEL_spare_cells.tsv` |
| fullest 50 um row stretch at the top | 87.5% | not met: 100% (bottom row at x 6,475 um); 1,807 separate stretches over the bound (1.2: 1,773), 203 in the bottom 40 um (1.2: 219) | floorplan check `rows` (listed miss) |
| global route overflow | none at the end of the global route stage | not met: top 77 gcell edges over the adjusted capacity (1.2: 126, of them 46 without free tracks), quadrant 4; every one has free tracks, and detailed routing ends with no violation | flow, global route stage |
| pins, pin order, outline, quadrant places | those of release 1.2 | hand-off LEF pin sections of both levels equal release 1.2's (235 and 746 pins), ANTENNA lines aside | `make compare-pins` |
| strip proportions | about 23 to 1 | 22.1 to 1 (14,510 um by 655.24 um) | floorplan |
| die area (locked goals) | quadrant 1.900 to 1.935 mm2, top 9.45 to 9.60 mm2 | 1.9223 mm2, 9.5075 mm2 | sign-off `goals` |
| channels between partitions | at most 30 um | 29.76 um, no cells | floorplan check |
| IR drop at 1.25 times the workload's power | 2% per rail, top and quadrant added | VDD 0.24% (0.190% x 1.25); VDD_Qn 0.13% ((0.066% + 0.042%) x 1.25); VSS 0.40% ((0.282% + 0.037%) x 1.25) | sign-off `ir` at both levels |
| trigger period at full occupancy | at most 160 cycles | 160, every frame within the bench's bound of 134 words | bench, workload run |
| cells | 54,000 quadrant, 50,000 top | quadrant 28,053 and top 18,356 synthesized; routed without fill and decap: quadrant 41,609 with 1,120 spares (1.2: 41,246), top 30,231 with 1,960 spares (1.2: 29,303) | sign-off `size` |
| bench, coverage | all runs, 90% | all runs at both levels; quadrant 98.49% lines, 97.09% branches; top 98.52% lines, 95.97% branches | sign-off `bench`, `coverage` |
| mutants | 85% of 30, 70% of 20 in control | quadrant 28 of 30 and 18 of 20; top 28 of 30 and 17 of 20 (run record "Surviving mutants of both levels") | sign-off `mutants` |
| four-state isolation | no unknown at the top's outputs | each of the four quadrants isolated in turn, RTL and netlist: no unknown, frames mark it absent | `make xprop`, own checks |
| memory BIST on the netlists | all 20 SRAMs | `BIST_PASS 000fffff`, 20 of 20; the planted stuck bit fails SRAM 9 | own checks |
| scan | every chain | 19 chains shift their length (quadrant chains 2,966 and 2,967, top chains 2,092, 2,092 and 95); no spare in a chain | own checks |
| router DRC, antennas | none | 0 and 0 at both levels; 0 strict antenna markers in the top's GDS | flow, sign-off `routing`, `antenna`, own check `antenna-strict` |
| kit DRC and LVS | no marker | none at both levels with the kit's extra rules (quadrant 862 rules); LVS clean | sign-off `drc`, `lvs` |
| decap | used where clean, leakage counted | fill with `decap_8` and `decap_4` where the routed Metal1 leaves room: quadrant 29,385 and 5,239, top 54,955 and 3,086; in the power figures | flow, run record "Decap cells and the kit's DRC" |
| metal density | 35% (Metal1-5), 25% (TopMetal1-2) | not signed off, left to chip assembly: a kit-rule fill reaches 18.2%, 22.4%, 23.2% and 27.9% on the quadrant's Metal2 to Metal5 (release 1.0 layout) | `make fill-trial`, run record "Metal density: a block-level fill trial" |
| link test | PRBS-7 on every enabled link, the traffic stopped as for BIST | every pattern word against the model in the bench's link test parts, on RTL and netlists | sign-off `bench`, `gatesim` |

## State

**Closed.** Both levels of the new base are signed off: `eoc_quadrant` SIGNOFF PASS with 29 checks and `recife_eoc` SIGNOFF PASS with 30 checks in `--record` runs with the kit's extra DRC rules, and both again under the release bars from a clean checkout. Setup and hold are at or above release 1.2 at both levels (top +0.271 ns and +0.076 ns), and the block draws 95.85 mW against 125 mW. The own checks pass
on the routed netlists (flat timing and skew, scan shift through all 19 chains, netlist BIST,
four-state runs, equivalence, strict antennas). The link test is in the RTL and the
testbench, which are those of release 1.2's patches. Both levels carry 6,440 spare cells in
322 groups, every logic cell within 217 um of a spare of each type, fixed from placement on,
reported in `LEVEL_spare_cells.tsv` and kept out of the scan chains; the floorplan check holds
them and the grid, and fails on a bad case. The fill takes decap cells where the routed Metal1
leaves room, with no DRC marker. Pins, pin order, outline and quadrant places are those of
release 1.2 (empty pin diff). The top's reset bypass is one multiplexer cell again (design
review case 33), and its hold is back above release 1.2's. The review of the spare cells and
the bottom edge gave design review cases 26 to 32, each fixed or listed.

**Open.**
- Global route overflow: the global route stage still ends with 77 gcell edges over the
  adjusted capacity at the top and 4 in the quadrant, all with free tracks (release 1.2: 126,
  46 of them without free tracks). Detailed routing is clean. The top's corner where Q0's strip
  wires, Q1's interface and the register block's ports meet limits it; narrower power via
  stacks cleared the quadrant but moved its clock insertion by 0.27 ns, which the top could
  not absorb (run record "New base layouts of release 1.3").
- Row stretch bound: the fullest 50 um stretch of the top's rows is 100% against a bound of
  87.5% (1,807 stretches over it, 203 in the bottom 40 um), a listed miss of the floorplan
  check. Placement packs rows full; padding and a lower density raised the global route
  overflow to 233 to 354 edges.
- Flat setup: the flat check reads +0.026 ns on `mx_ready[10]` (release 1.2: +0.043 ns on a
  receive FIFO path), a listed miss. Q2's clamp enable runs about 2 mm from its register in the
  center to the clamp gate at the top edge, and the kit's Liberty, which the flat check reads,
  takes the pin capacitance at the top of its ranges; sign-off reads the top at +0.271 ns. The
  final stage already aims at 0.25 ns of setup on the top (run record "New base layouts of
  release 1.3").
- Metal density is not signed off: no fill is drawn, and fill is left to chip assembly
  (integration notes).
- Shift mode across the hierarchy is judged by the project's flat check only, since the top's
  sign-off reads the quadrant's functional view. The flat check reads the kit's Liberty (0.1.4)
  and the router's extraction, sign-off its own copy (0.1.3) and its own extraction, so it reads
  up to about 0.2 ns less on the same paths.
- The repairs leave 23 inverters and buffers without a load in the netlists (13 at the top,
  10 in each quadrant); they are counted as drivers without parasitics by the flat check.
- Mutants survive within the bars, each with a written reason (run record "Surviving mutants of
  both levels"). The SRAM read capture registers and the region stage stay on the free clock
  (specification, Clock gating and power).

## Release history

| release | commit | what it is |
|---|---|---|
| 1.0 | 7135729 | both levels signed off on the 155-row outline; 156.2 mW at the peak workload. Its checkout builds and signs off on its own with `make signoff` (run record "Release 1.0 from a clean checkout"). |
| 1.1 | a8c28f5 | clock gating at both levels (gates above the contexts' word gates, the index table and read queue; valid-loaded read tags; the top's FIFOs, link assigner, trigger queue, crossing counter and BIST behind 64 gates), gates open during reset, the top's gates on taps of their own with a delay for each early gate, the link FIFO SRAM columns 63 um apart, SPEF views with sign-off's extraction; 95.4 mW. |
| 1.2 | f211b4f | link test mode (`LINK_TEST`, PRBS-7 on every enabled link) as a functional ECO on the routed top of release 1.1, with its own sign-off configuration; the testbench restarts each quadrant by `QUAD_RESET`; flat setup +0.043 ns; 95.6 mW; its figures come from 57782d2. It stays buildable at f211b4f with `make flow` and `make eco`, which rebuild its layouts bit for bit (run record "New base layouts of release 1.3"). |
| 1.3 | 8993f47 | new base layouts of both levels with the link test in the RTL: spare cells on a 240 um grid at both levels, decap in the fill, shared SRAM ties and hold cells kept off the bottom rows, the bottom-edge pins of release 1.2 from a table, clamp logic kept to one strip, reserves of the global route 0.55, 0.4 and 0.1, the reset bypass as one multiplexer, hold pads at the top; 95.85 mW. |

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs `make ci`: the model
check, lock, design, bench and coverage at both levels, mutants of both levels, the flow to
GDS at both levels, early sign-off on each placed layout, the routed layouts against
constraints, macros, supplies, routing and slack, the floorplan and scan check (spares and
their grid included) with its bad cases, flat timing of both levels in both modes, the
four-state runs on the RTL (one for each isolated quadrant, and the reset run) and equivalence
of the routed netlists with their RTL.

| target | what it does |
|---|---|
| `make flow` | both levels from RTL to GDS and their views (`build/NAME/views`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, UPF, spare report), the layout pictures with the spares marked and the top's row density picture |
| `make own-checks` | flat timing and clk skew across the hierarchy, scan shift through all 19 chains, BIST and four-state runs on the routed netlists, equivalence, strict antennas in the top's GDS (`make antenna-strict`, about 20 minutes) |
| `make correlate-top` | the routed top's flow slack against sign-off's reports on sign-off's 20 worst endpoints |
| `make own-checks-bad` | plants one fault for each own check and passes only when each check reports it |
| `make compare-pins PINS_REFERENCE=folder` | both levels' hand-off LEF pin sections against another build's (outside the flow and CI) |
| `make fill-trial` | draws a trial metal fill into a copy of the quadrant's GDS and prints each layer's density (outside the flow and CI) |
| `make model` | the two Murphi models (outside CI; needs Debian's `rumur`) |
| `make signoff` | rebuilds both levels and runs the whole sign-off of the quadrant and of the top under the release bars (`SIGNOFF_FLAGS=--record` to write a new record), then the own checks |

`build/` is best made a link to a scratch folder before the first build.

The project needs the machine's sign-off command, `signoff`, which judges every level; only
its SIGNOFF PASS is signed off. The tools that run synthesis, placement and routing,
simulation and equivalence, with their versions and the step each runs, are listed in the
tools' notes (Tools, in `tools/`); their command lines are all in `tools/tools.mk`. The open
tools used are OpenROAD (pictures and timing sessions), KLayout (GDS merge and pictures),
Verilator and Python 3.11 with pytest.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; kit cells only behind the wrappers `eoc_sram_256x32`, `eoc_clock_gate`, `eoc_sync`, `eoc_reset_sync` and in `eoc_clamp` |
| `tb/`, `tests/` | the top-level testbench, its SRAM model with a fault plug, the four-state and netlist benches, generated cases, the floorplan check's bad cases |
| `model/` | Python reference model and case generator, Murphi models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the layout stages in OpenROAD Tcl, scan insertion, spare cells, GDS merge, pictures |
| `upf/` | power intent for PD_TOP and PD_Q0 to PD_Q3 |
| `signoff/`, `designs/` | sign-off configuration per level, the locked limits, the design descriptions |
| `scripts/` | floorplan check, the own checks, the reset bypass edit, the pin comparison |
| `runs/` | run table, run records, layout pictures, sign-off excerpts |
| `tools/` | tool command lines, synthesis script, tool notes |
