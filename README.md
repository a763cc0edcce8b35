# Recife-EOC

Recife-EOC is the end-of-column periphery of a hybrid pixel readout chip, in IHP SG13G2 at
160 MHz. It sits in a 14.51 mm by 0.655 mm strip between the pixel matrix and the pad row,
buffers every hit of sixteen column regions for the trigger latency, matches each trigger
against its window and sends the matching hits as one frame over four 16-bit output links.
It is built as two levels: the always-on top `recife_eoc` and the partition `eoc_quadrant`,
placed four times (Q2 and Q3 mirrored), each quadrant on its own supply.

![recife_eoc routed](runs/recife_eoc_routed.png)

The documents are in `doc/`: the Recife-EOC Specification, the Recife-EOC Interface (every
port and register), the Recife-EOC Integration Notes (hand-off views, outline and pins,
supplies, clocks, and what chip assembly does) and the Recife-EOC Design Review (the review
table). Run records are in `runs/`, the release's in "Release 1.1 from a clean checkout".

## Targets and results

This is release 1.1, which cuts the block's power at the peak workload from 156.2 mW to
95.4 mW by clock gating (run record "Power recovery"). Figures come from the layouts that
`make flow` builds at commit a8c28f5 and from the sign-off runs on them: whole runs with
`--record` of `eoc_quadrant` on the build of e808e83 and of `recife_eoc` on the build of 818515e
(the quadrant's layout is the same bit for bit at both), and `make signoff` under the release
bars from a clean checkout of a8c28f5 (run record "Release 1.1 from a clean checkout"). Slack
is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.19 ns uncertainty after extraction,
hold at the fast corner.

| target | limit | measured | run |
|---|---|---|---|
| power at the peak workload | 125 mW for the block | block 95.4 mW; each quadrant 18.66 mW; the top's own cells 20.76 mW (typical corner) | sign-off `power` at both levels, `goals` at the top |
| clock `clk` | 6.25 ns (160 MHz) | setup +1.050 ns quadrant, +0.224 ns top `func` (+1.682 ns `shift`); hold +0.038 / +0.058 ns | whole sign-off of both levels |
| flat timing across the hierarchy | met | `func`: setup +0.002 ns slow, hold +0.013 ns fast; `shift`: +1.556 ns, +0.013 ns (sign-off's extraction of each corner) | own checks |
| data transitions | kit 2.5 ns, project 1.0 ns on data | met in both modes at every corner, both levels | sign-off `electrical` |
| setup / hold uncertainty, port budgets | 190 / 50 ps; 2.5, 3.1, 2.8, 25 ns | as set in every SDC (`sdc` passes at both levels) | sign-off |
| skew on `clk` across the strip | 0.7 ns | 0.552 ns slow, 0.226 ns fast, 51,660 registers | own checks |
| utilization | 62% | quadrant 61.7% placed (65.5% final), top center 62.2% placed (66.8% final) | floorplan check |
| strip proportions | about 23 to 1 | 22.1 to 1 (14,510 um by 655.24 um); 23 to 1 cannot hold 62% (specification, Floorplan, Sizes) | floorplan |
| die area (locked goals) | quadrant 1.900 to 1.935 mm2, top 9.45 to 9.60 mm2 | 1.9223 mm2, 9.5075 mm2 | sign-off `goals` |
| channels between partitions | at most 30 um | 29.76 um, no cells | floorplan check |
| IR drop at 1.25 times the workload's power | 2% per rail, top and quadrant added | VDD 0.28% (0.222% x 1.25); VDD_Qn 0.11% ((0.065% + 0.026%) x 1.25); VSS 0.42% ((0.294% + 0.041%) x 1.25) | sign-off `ir` at both levels |
| trigger period at full occupancy | at most 160 cycles | 160, every frame within the bench's bound of 134 words | bench, workload run |
| cells | 54,000 quadrant, 50,000 top | 28,053 and 18,260 synthesized | sign-off `size` |
| bench, coverage | all runs, 90% | all runs at both levels; top 98.34% lines, 95.46% branches; quadrant 98.49%, 97.09% | sign-off `bench`, `coverage` |
| mutants | 85% of 30, 70% of 20 in control | quadrant 28 of 30 and 18 of 20; top 27 of 30 and 16 of 20 | sign-off `mutants`, run record "Surviving mutants of both levels" |
| four-state isolation | no unknown at the top's outputs | each of the four quadrants isolated in turn, RTL and netlists: no unknown, frames mark it absent | `make xprop`, own checks |
| memory BIST on the netlists | all 20 SRAMs | `BIST_PASS 000fffff`, 20 of 20; the planted stuck bit fails SRAM 9 | own checks |
| scan | every chain | 19 chains shift their length | own checks |
| router DRC, antennas | none | 0 and 0 at both levels; 0 strict antenna markers in the top's GDS | flow, sign-off `routing`, `antenna`, own check `antenna-strict` |
| kit DRC and LVS | no marker | none at both levels, with the kit's extra rules | sign-off `drc`, `lvs` (extra rules in the `--record` runs) |
| metal density | 35% (Metal1-5), 25% (TopMetal1-2) | not signed off, left to chip assembly: a kit-rule fill reaches 18.2%, 22.4%, 23.2% and 27.9% on the quadrant's Metal2 to Metal5 (release 1.0 layout) | `make fill-trial`, run record "Metal density: a block-level fill trial" |

## State

**Closed.** Both levels are signed off on the release 1.1 layouts: `eoc_quadrant` SIGNOFF PASS
with 29 checks and `recife_eoc` SIGNOFF PASS with 30, in `--record` runs with the kit's
extra DRC rules, and again under the release bars from a clean checkout, where the command
leaves the extra rules out above 10,000 cells and the own checks passed too. The block's power at
the peak workload is 95.4 mW against 125 mW. The clock gating plan is in the specification
(Clock gating and power), and its review findings are cases 19 and 20 of the design review.

**Open.** Global routing of the top still reports 126 edges over their derated capacity (46 of
them with more wires than free tracks), in the bottom strip at the center's west edge and over
Q2; the release 1.0 review asked for none. Widening the gap between the link FIFO SRAM columns
cleared the gap itself, but the gated netlist's placement spills into the strips beside the
center (run record "Power recovery"). Detailed routing is clean. The top's flat setup slack is
+0.002 ns on sign-off's extraction, with no margin left; sign-off of the top, which reads the
quadrant's Liberty view, gives +0.224 ns. Metal density is not signed off: no fill is drawn,
and fill is left to chip assembly (integration notes). Shift mode across the hierarchy is judged
by the project's flat check only, since the top's sign-off reads the quadrant's functional view.
Mutants survive within the bars, each with a written reason (run record "Surviving mutants of
both levels"). One of them, the top's mutant 25 (the clock side's copy of `QUAD_RESET[0]` stuck
at 0), shows a gap of the testbench: no run restarts quadrant 0 by `QUAD_RESET`, and the
testbench was locked for this release. The SRAM read capture registers and the region stage
stay on the free clock (specification, Clock gating and power).

## Release history

| release | commit | what it is |
|---|---|---|
| 1.0 | 7135729 | both levels signed off on the 155-row outline; 156.2 mW at the peak workload. Its checkout builds and signs off on its own with `make signoff` (run record "Release 1.0 from a clean checkout"). |
| 1.1 | a8c28f5 | clock gating at both levels (gates above the contexts' word gates, the index table and read queue; valid-loaded read tags; the top's FIFOs, link assigner, trigger queue, crossing counter and BIST behind 64 gates), gates open during reset, the top's gates on taps of their own with a delay for each early gate, the link FIFO SRAM columns 63 um apart, SPEF views with sign-off's extraction; 95.4 mW. |

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs `make ci`:
the model check, lock, design, bench and coverage at both levels, mutants at both levels,
the flow to GDS at both levels, early sign-off on each placed layout, the routed layouts
against constraints, macros, supplies, routing and slack, the floorplan and scan check with its
bad case, flat timing of both levels in both modes, the four-state runs (one for each isolated
quadrant, and the reset run) and equivalence of the routed netlists with the RTL.

| target | what it does |
|---|---|
| `make flow` | both levels from RTL to GDS and the hand-off views (`build/NAME/views`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, UPF) |
| `make own-checks` | flat timing and clk skew across the hierarchy, scan shift through all 19 chains, BIST and four-state runs on the routed netlists, equivalence, strict antennas in the top's GDS (`make antenna-strict`, about 20 minutes) |
| `make correlate-top` | the routed top's flow slack against sign-off's reports on sign-off's 20 worst endpoints |
| `make own-checks-bad` | plants one fault for each own check and passes only when each check reports it |
| `make fill-trial` | draws a trial metal fill into a copy of the quadrant's GDS and prints each layer's density (outside the flow and CI) |
| `make model` | the two Murphi models (outside CI; needs Debian's `rumur`) |
| `make signoff` | rebuilds both levels and runs the whole sign-off at each level under the release bars (`SIGNOFF_FLAGS=--record` to write a new record), then the own checks |

`build/` is best made a link to a scratch folder before the first build.

The project needs the machine's sign-off command, `signoff`, which judges every level; only
its SIGNOFF PASS is signed off. The tools that run synthesis, placement and routing,
simulation and equivalence, with their versions and the step each runs, are listed in
the tools' notes (Tools, in `tools/`); their command lines are all in `tools/tools.mk`. The open tools used are
OpenROAD (pictures and timing sessions), KLayout (GDS merge and pictures), Verilator and
Python 3.11 with pytest.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; kit cells only behind the wrappers `eoc_sram_256x32`, `eoc_clock_gate`, `eoc_sync`, `eoc_reset_sync` and in `eoc_clamp` |
| `tb/`, `tests/` | the top-level testbench, its SRAM model with a fault plug, the four-state and netlist benches, generated cases |
| `model/` | Python reference model and case generator, Murphi models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the layout stages in OpenROAD Tcl, scan insertion, GDS merge, pictures |
| `upf/` | power intent for PD_TOP and PD_Q0 to PD_Q3 |
| `signoff/` | sign-off configuration per level, the locked limits, pending items |
| `scripts/` | floorplan check and the own checks |
| `runs/` | run table, run records, layout pictures, sign-off excerpts |
| `tools/` | tool command lines, synthesis script, tool notes |
