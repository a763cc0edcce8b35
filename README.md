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
table). Run records are in
`runs/`.

## Targets and results

Figures come from the layouts that `make flow` builds from commit 35c98f2 on the 155-row outline
(RTL frozen at a7fbbd9), unless a row names an earlier run. The quadrant's layout is the same as
that of commit c182084, on which it passed whole sign-off; the top has not passed whole sign-off
on this outline (see State). Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.19 ns
uncertainty after extraction, hold at the fast corner.

| target | limit | measured | run |
|---|---|---|---|
| clock `clk` | 6.25 ns (160 MHz) | setup +1.190 ns quadrant, +0.432 ns top `func` (+1.127 `shift`); hold +0.061 / +0.070 ns | whole sign-off of the quadrant; the top's timing checks of its whole run (run record "Outline for 62% utilization") |
| flat timing across the hierarchy | met | `func`: setup +0.458 ns slow, hold +0.066 ns fast; `shift`: +1.199 ns, +0.066 ns (nominal extraction of the views) | own checks |
| data transitions | kit 2.5 ns, project 1.0 ns on data | met in both modes at every corner, both levels | sign-off `electrical` |
| setup / hold uncertainty, port budgets | 190 / 50 ps; 2.5, 3.1, 2.8, 25 ns | as set in every SDC (`sdc` passes at both levels) | sign-off |
| skew on `clk` across the strip | 0.7 ns | 0.344 ns slow, 0.140 ns fast, 51,660 registers | own checks |
| utilization | 62% | quadrant 61.7% placed (65.0% final), top center 62.1% placed (63.4% final) | floorplan check |
| strip proportions | about 23 to 1 | 22.1 to 1 (14,510 um by 655.24 um); 23 to 1 cannot hold 62% (specification, Floorplan, Sizes) | floorplan |
| die area (locked goals) | quadrant 1.900 to 1.935 mm2, top 9.45 to 9.60 mm2 | 1.9223 mm2, 9.5075 mm2 | sign-off `goals` |
| channels between partitions | at most 30 um | 29.76 um, no cells | floorplan check |
| IR drop at 1.25 times the workload's power | 2% per rail, top and quadrant added | VDD 0.51% (top 0.407% x 1.25); VSS 0.34% (0.233% + 0.041%, x 1.25); VDD_Qn not measured on this outline, since the top's run did not count the quadrants' power (before: 0.18%, from 0.100% + 0.042%, x 1.25, layouts of 7bf8ff4) | the quadrant's whole sign-off and the top's `ir` check |
| power at the workload | | 28.5 mW a quadrant (typical corner); the top's own 42.0 mW without the quadrants (before: 158.4 mW in all) | sign-off `power` |
| trigger period at full occupancy | at most 160 cycles | 160 (134 words a frame) | bench, workload run |
| cells | 54,000 quadrant, 50,000 top | 27,926 and 18,247 synthesized | sign-off `size` |
| bench, coverage | all runs, 90% | 12 of 12 at both levels; 98.25% lines, 97.24% branches | sign-off `bench`, `coverage` |
| mutants | 85% of 30, 70% of 20 in control | quadrant 27 of 30 and 17 of 20; top 28 of 30 and 17 of 20 | sign-off `mutants`, run record "Surviving mutants of both levels" |
| four-state isolation | no unknown at the top's outputs | each of the four quadrants isolated in turn, RTL and netlists: no unknown, frames mark it absent | `make xprop`, own checks |
| memory BIST on the netlists | all 20 SRAMs | `BIST_PASS 000fffff`, 20 of 20; the planted stuck bit fails SRAM 9 | own checks |
| scan | every chain | 19 chains shift their length | own checks |
| router DRC, antennas | none | 0 and 0 at both levels; 0 strict antenna markers in the top's GDS | flow, sign-off `routing`, `antenna`, own check `antenna-strict` |
| kit DRC and LVS | no marker | quadrant clean (main and extra rules); top not judged on this outline (run killed) | whole sign-off |
| metal density | 35% (Metal1-5), 25% (TopMetal1-2) | not signed off: a kit-rule fill reaches 18.2%, 22.4%, 23.2% and 27.9% on the quadrant's Metal2 to Metal5 | `make fill-trial`, run record "Metal density: a block-level fill trial" |

## State

This is not release 1.0: the top is not signed off on the 155-row outline.

The outline was re-planned from the placed areas at RTL freeze (specification, Floorplan, Sizes):
155 rows of 3.78 um, quadrants of 3,229.44 um by 595.24 um and a die of 14,510 um by 655.24 um.
The floorplan check now holds each quadrant and the top center to 62% within half a point at
detailed placement, and fails on the previous outline (quadrant 65.4%). The top's routed stages
extract as sign-off does (via resistances of the kit's technology LEF, capacitance times 1.12 and
0.88), and its flow slack now reads 0.08 to 0.25 ns below sign-off's on the 20 worst endpoints,
where it read up to 0.30 ns above (run records "Flow against sign-off on the top's long wires" and
"Outline for 62% utilization").

**Signed off.** `eoc_quadrant`: SIGNOFF PASS (29 checks, with the kit's extra DRC rules and
`--record`) on the layout of commit c182084, which later builds repeat but for the GDS's time
stamps.

**Open.** `recife_eoc` on the new outline: its whole run passed 27 checks, among them timing in both
modes, `electrical`, `ir`, `goals`, `mutants`, `bench` and `gatesim`, and failed three:

- `drc`: the kit's deck was killed after 12,675 s (exit -9, the run's time-out), where it took
  2,694 s on the previous outline; the machine's clock moved by about 2.5 hours during the run.
  No marker was reported.
- `lvs` and `levels`: the quadrant's GDS in that build was rewritten (new time stamps) after the
  quadrant's passing run, so no run of the quadrant had judged that GDS. `make signoff`, which
  signs off the quadrant and then the top from one build, does not meet this.
- With `levels` failing, the top counted no quadrant power, so its power (42.0 mW) and the
  quadrant rails' drop up to the quadrant pins are not measured on this outline.

The previous layouts (commit 7bf8ff4, outline of 565 um partitions) passed whole sign-off at both
levels, at 65.4% quadrant utilization. `runs/signoff.csv` holds the quadrant's figures on the new
outline and the top's from those previous layouts, since the top's new run did not pass.

Left out by the sign-off configuration: metal density (no fill; left to chip assembly). Shift mode
across the hierarchy is covered by the project's flat check only. Eleven mutants survive within
the bars, each with a written reason (run record "Surviving mutants of both levels"). The flat
check reads the hand-off SPEF views, which keep the nominal extraction.

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs `make ci`:
the model check, lock, design, bench and coverage at both levels, mutants at both levels,
the flow to GDS at both levels, early sign-off on each placed layout, the routed layouts
against constraints, macros, supplies, routing and slack, the floorplan and scan check with its
bad case, flat timing of both levels in both modes, the four-state runs (one for each isolated quadrant, and the reset run) and equivalence of the routed netlists with the RTL.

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
