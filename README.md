# Recife-EOC

Recife-EOC is the end-of-column periphery of a hybrid pixel readout chip, in IHP SG13G2 at
160 MHz. It sits in a 14.51 mm by 0.655 mm strip between the pixel matrix and the pad row,
buffers every hit of sixteen column regions for the trigger latency, matches each trigger
against its window and sends the matching hits as one frame over four 16-bit output links.
It is built as two levels: the always-on top `recife_eoc` and the partition `eoc_quadrant`,
placed four times (Q2 and Q3 mirrored), each quadrant on its own supply. A link test mode
sends PRBS-7 on every enabled link, so that the links can be brought up before frames flow.

![recife_eoc routed, link test ECO](runs/recife_eoc_eco_routed.png)

The documents are in `doc/`: the Recife-EOC Specification, the Recife-EOC Interface (every
port and register), the Recife-EOC Integration Notes (hand-off views, outline and pins,
supplies, clocks, and what chip assembly does) and the Recife-EOC Design Review (the review
table). Run records are in `runs/`, the ECO's in "Link test ECO" and the release's in
"Release 1.2 from a clean checkout".

## Targets and results

This is release 1.2, which adds the link test (register `LINK_TEST` at 0x1C) as a functional
ECO on the routed top of release 1.1: the RTL and testbench changes are patches in `eco/`, and
`flow/recife_eoc/link_test.tcl` writes the change into the signed-off database (run record
"Link test ECO"). The quadrant is that of release 1.1, unchanged. Figures come from the layouts
that `make flow` and `make eco` build at commit 57782d2 and from the sign-off runs on them:
the `--record` run of `recife_eoc_eco` on that build, the `--record` run of `eoc_quadrant` of
release 1.1 (same layout bit for bit), and `make signoff` under the release bars from a clean
checkout (run record "Release 1.2 from a clean checkout"). Slack is at the slow corner (1.08 V,
125 C) with 5% OCV and 0.19 ns uncertainty after extraction, hold at the fast corner.

| target | limit | measured | run |
|---|---|---|---|
| power at the peak workload | 125 mW for the block | block 95.6 mW; each quadrant 18.66 mW; the top's own cells 20.95 mW (typical corner) | sign-off `power` at both levels, `goals` at the top |
| clock `clk` | 6.25 ns (160 MHz) | setup +1.050 ns quadrant, +0.231 ns top `func` (+1.678 ns `shift`); hold +0.038 / +0.071 ns | whole sign-off of both levels |
| flat timing across the hierarchy | met, and not below release 1.1 | `func`: setup +0.043 ns slow (+0.002 ns at 1.1), hold +0.013 ns fast; `shift`: +1.553 ns, +0.013 ns | own checks |
| data transitions | kit 2.5 ns, project 1.0 ns on data | met in both modes at every corner, both levels | sign-off `electrical` |
| setup / hold uncertainty, port budgets | 190 / 50 ps; 2.5, 3.1, 2.8, 25 ns | as set in every SDC (`sdc` passes at both levels) | sign-off |
| skew on `clk` across the strip | 0.7 ns | 0.582 ns slow, 0.300 ns fast, 51,670 registers | own checks |
| utilization | 62% | quadrant 61.7% placed (65.5% final), top center 62.2% placed (66.8% final) at release 1.1; the ECO places its cells in the free sites of that layout | floorplan check |
| strip proportions | about 23 to 1 | 22.1 to 1 (14,510 um by 655.24 um); 23 to 1 cannot hold 62% (specification, Floorplan, Sizes) | floorplan |
| die area (locked goals) | quadrant 1.900 to 1.935 mm2, top 9.45 to 9.60 mm2 | 1.9223 mm2, 9.5075 mm2 | sign-off `goals` |
| channels between partitions | at most 30 um | 29.76 um, no cells | floorplan check |
| IR drop at 1.25 times the workload's power | 2% per rail, top and quadrant added | VDD 0.28% (0.223% x 1.25); VDD_Qn 0.11% ((0.065% + 0.026%) x 1.25); VSS 0.42% ((0.294% + 0.041%) x 1.25) | sign-off `ir` at both levels |
| trigger period at full occupancy | at most 160 cycles | 160, every frame within the bench's bound of 134 words | bench, workload run |
| cells | 54,000 quadrant, 50,000 top | 28,053 and 18,260 synthesized; the ECO adds 197 cells to the top | sign-off `size`, `frozen` |
| bench, coverage | all runs, 90% | all runs at both levels and on the ECO; top with the link test 98.52% lines, 95.97% branches; quadrant 98.49%, 97.09% | sign-off `bench`, `coverage` |
| mutants | 85% of 30, 70% of 20 in control | quadrant 28 of 30 and 18 of 20; top with the link test 28 of 30 and 17 of 20 | sign-off `mutants`, run record "Surviving mutants of both levels" |
| four-state isolation | no unknown at the top's outputs | each of the four quadrants isolated in turn, RTL and the ECO's netlist: no unknown, frames mark it absent | `make xprop`, own checks |
| memory BIST on the netlists | all 20 SRAMs | `BIST_PASS 000fffff`, 20 of 20; the planted stuck bit fails SRAM 9 | own checks |
| scan | every chain | 19 chains shift their length (top chains 2,087, 2,097 and 95 with the ECO's registers) | own checks |
| router DRC, antennas | none | 0 and 0 at both levels and after the ECO; 0 strict antenna markers in the ECO's GDS | flow, sign-off `routing`, `antenna`, own check `antenna-strict` |
| kit DRC and LVS | no marker | none at both levels and on the ECO, with the kit's extra rules | sign-off `drc`, `lvs` (extra rules in the `--record` runs) |
| metal density | 35% (Metal1-5), 25% (TopMetal1-2) | not signed off, left to chip assembly: a kit-rule fill reaches 18.2%, 22.4%, 23.2% and 27.9% on the quadrant's Metal2 to Metal5 (release 1.0 layout) | `make fill-trial`, run record "Metal density: a block-level fill trial" |
| link test | PRBS-7 on every enabled link, the traffic stopped as for BIST | every pattern word against the model in the bench's link test parts; equivalence of the ECO's netlist with the patched RTL | sign-off `bench`, `gatesim`, `equiv`, `rtl`; own equivalence |
| ECO plan: cells added, removed, resized, moved | at most 250, 0, 3, 0 | 197, 0, 3, 0; ports, pins, pin order, outline and placement kept | sign-off `frozen`, `goals` |
| ECO plan: nets routed again | at most 600 | 475 | sign-off `frozen`, `goals` |
| global route overflow | not above release 1.1 | a fresh global route finds no overflowing edge on release 1.1 nor on the ECO | `make eco` (overflow reports) |

## State

**Closed.** The quadrant of release 1.1 and the top with the link test ECO are signed off:
`recife_eoc_eco` SIGNOFF PASS with 31 checks in a `--record` run with the kit's extra DRC
rules, and both levels again under the release bars from a clean checkout, where the own
checks passed too. The ECO keeps every cell of release 1.1 in place, adds 197 cells and
sizes three up in place; its equivalence with the patched RTL is proved. The block draws
95.6 mW at the peak workload against 125 mW. The three findings carried over from the
release 1.1 review are answered: the cause of the flat setup gap is named and the flat slack
is +0.043 ns; the testbench now restarts each quadrant by `QUAD_RESET` in traffic, which
catches the former survivor; and a fresh global route finds no overflowing edge before or
after the ECO.

**Open.** The flat check and the top's sign-off read different files: the kit's Liberty with
its ranges of pin capacitance and the router's extraction in the flat check, sign-off's own
copies in sign-off, so the flat check reads about 0.22 ns less on the same paths (run record
"Link test ECO"); the comment in `flow/views.tcl` that calls the views sign-off's extraction
is wrong, and the base script was left as it is. The new cells of links 0 and 1 stand about
150 um from their registers, because the rows along the bottom edge are full. Metal density
is not signed off: no fill is drawn, and fill is left to chip assembly (integration notes).
Shift mode across the hierarchy is judged by the project's flat check only, since the top's
sign-off reads the quadrant's functional view. Mutants survive within the bars, each with a
written reason (run record "Surviving mutants of both levels"). The SRAM read capture
registers and the region stage stay on the free clock (specification, Clock gating and
power).

## Release history

| release | commit | what it is |
|---|---|---|
| 1.0 | 7135729 | both levels signed off on the 155-row outline; 156.2 mW at the peak workload. Its checkout builds and signs off on its own with `make signoff` (run record "Release 1.0 from a clean checkout"). |
| 1.1 | a8c28f5 | clock gating at both levels (gates above the contexts' word gates, the index table and read queue; valid-loaded read tags; the top's FIFOs, link assigner, trigger queue, crossing counter and BIST behind 64 gates), gates open during reset, the top's gates on taps of their own with a delay for each early gate, the link FIFO SRAM columns 63 um apart, SPEF views with sign-off's extraction; 95.4 mW. |
| 1.2 | 57782d2 | link test mode (`LINK_TEST`, PRBS-7 on every enabled link) as a functional ECO on the routed top of release 1.1, with its own sign-off configuration `signoff/recife_eoc_eco.toml`; the testbench restarts each quadrant by `QUAD_RESET`; flat setup +0.043 ns; 95.6 mW. Release 1.1 stays buildable at a8c28f5, and `make flow` here still rebuilds its layouts bit for bit. |

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs `make ci`:
the model check, lock, design, bench and coverage at both levels and on the ECO's sources,
mutants of the quadrant and of the top with the link test, the flow to GDS at both levels and
the ECO, early sign-off on each placed layout, the routed layouts and the ECO against
constraints, macros, supplies, routing and slack, the ECO's frozen and equivalence checks, the
floorplan and scan check with its bad case, flat timing of both levels in both modes, the
four-state runs on the ECO's RTL (one for each isolated quadrant, and the reset run) and
equivalence of the routed netlists with their RTL.

| target | what it does |
|---|---|
| `make flow` | both levels of release 1.1 from RTL to GDS and their views (`build/NAME/views`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, UPF) |
| `make eco` | the link test ECO on the routed top: patched sources (`eco-sources`), their synthesis for equivalence (`synth-eco`), the ECO stage, and the top's hand-off views in `build/recife_eoc_eco/views` |
| `make own-checks` | flat timing and clk skew across the hierarchy, scan shift through all 19 chains, BIST and four-state runs on the routed netlists, equivalence, strict antennas in the top's GDS (`make antenna-strict`, about 20 minutes) |
| `make correlate-top` | the routed top's flow slack against sign-off's reports on sign-off's 20 worst endpoints |
| `make own-checks-bad` | plants one fault for each own check and passes only when each check reports it |
| `make fill-trial` | draws a trial metal fill into a copy of the quadrant's GDS and prints each layer's density (outside the flow and CI) |
| `make model` | the two Murphi models (outside CI; needs Debian's `rumur`) |
| `make signoff` | rebuilds both levels and the ECO and runs the whole sign-off of the quadrant and of the ECO top under the release bars (`SIGNOFF_FLAGS=--record` to write a new record), then the own checks on the ECO's layouts; `make signoff-base` signs off the release 1.1 top |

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
| `eco/` | the link test ECO's patches to the RTL and the testbench, applied to a copy by `make eco-sources` |
| `tb/`, `tests/` | the top-level testbench, its SRAM model with a fault plug, the four-state and netlist benches, generated cases |
| `model/` | Python reference model and case generator, Murphi models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the layout stages in OpenROAD Tcl, scan insertion, GDS merge, pictures |
| `upf/` | power intent for PD_TOP and PD_Q0 to PD_Q3 |
| `signoff/` | sign-off configuration per level, the locked limits, pending items |
| `scripts/` | floorplan check and the own checks |
| `runs/` | run table, run records, layout pictures, sign-off excerpts |
| `tools/` | tool command lines, synthesis script, tool notes |
