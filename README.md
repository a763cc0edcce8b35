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
(the review table). Run records are in `runs/`; this release's is "Release 1.4: mended defects of release 1.3
and new layouts".

## Targets and results

This is release 1.4: the defects found in release 1.3 are mended in the RTL and the UPF (a
section that lost hits when its start word waited for room, link words after a BIST run
cleared before done, status reads at a reset of either domain, and the UPF's isolation
signal), the testbench has a part for each, and both levels are new layouts of the mended
sources. Pins, pin order, outline, the quadrants' places and the spare grid are those of
release 1.3. Figures come from the layouts that `make flow` builds at commit bbc00cc and
from the `--record` sign-off runs of both levels on them, with the kit's extra DRC rules (run
record "Release 1.4: mended defects of release 1.3 and new layouts"). Slack is at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.19 ns uncertainty after extraction, hold at the fast
corner. "1.3" and "1.2" give the figures of those releases where they differ.

| target | limit | measured | run |
|---|---|---|---|
| power at the peak workload | 125 mW for the block | block 96.68 mW (1.3: 95.85); each quadrant 19.02 mW (1.3: 18.95); the top's own cells 20.60 mW (1.3: 20.04); typical corner, spares and decap leakage included | sign-off `power` at both levels, `goals` at the top |
| clock `clk` | 6.25 ns (160 MHz); setup and hold not below release 1.2 | setup +1.146 ns quadrant (1.3: +1.192, 1.2: +1.050), +0.270 ns top `func` (1.3: +0.271, 1.2: +0.231), +0.704 ns `shift` (1.3: +1.950; `rst_n` to the clear pins of Q2's channel registers, against the 6.25 ns bound on the resets); hold +0.070 ns quadrant (1.3: +0.071, 1.2: +0.038), +0.075 ns top (1.3: +0.076, 1.2: +0.071) | whole sign-off of both levels |
| flat timing across the hierarchy | met, and not below release 1.2 | `func`: setup +0.023 ns slow on `mx_ready[11]`, 20 ps below release 1.2's +0.043 ns (listed, see Open); hold +0.044 ns fast (1.2: +0.013); `shift`: +0.579 ns, +0.044 ns | own checks |
| data transitions | kit 2.5 ns, project 1.0 ns on data | met in both modes at every corner, both levels | sign-off `electrical` |
| setup / hold uncertainty, port budgets | 190 / 50 ps; 2.5, 3.1, 2.8, 25 ns | as set in every SDC (`sdc` passes at both levels) | sign-off |
| skew on `clk` across the strip | 0.7 ns | 0.488 ns slow, 0.175 ns fast, 51,710 registers (1.3: 0.460 and 0.185 ns) | own checks |
| utilization | 62%: within 0.5 points without spares, 1 point with them | quadrant 61.9% without spares, 62.6% with them; top center 62.3% and 62.8% (at detailed placement) | floorplan check |
| spare cells | a group of each type within 240 um of every logic cell | quadrant 56 groups (1,120 cells), top 98 groups (1,960 cells), 6,440 in the block; farthest logic cell 221 um (quadrant) and 219 um (top) from a spare of its type | floorplan check `spares`, `grid`; `LEVEL_spare_cells.tsv` |
| fullest 50 um row stretch at the top | 87.5% | not met: 100% (bottom row at x 6,460 um); 1,887 separate stretches over the bound (1.3: 1,807), 215 in the bottom 40 um (1.3: 203) | floorplan check `rows` (listed miss) |
| global route overflow | none at the end of the global route stage | not met: top 150 gcell edges over the adjusted capacity (1.3: 77), quadrant 2 (1.3: 4); every one has free tracks, and detailed routing ends with no violation | flow, global route stage |
| pins, pin order, outline, quadrant places | those of release 1.2 | hand-off LEF pin sections of both levels equal release 1.3's (235 and 746 pins) | `scripts/pin_sections.py` |
| strip proportions | about 23 to 1 | 22.1 to 1 (14,510 um by 655.24 um) | floorplan |
| die area (locked goals) | quadrant 1.900 to 1.935 mm2, top 9.45 to 9.60 mm2 | 1.9223 mm2, 9.5075 mm2 | sign-off `goals` |
| channels between partitions | at most 30 um | 29.76 um, no cells | floorplan check |
| IR drop at 1.25 times the workload's power | 2% per rail, top and quadrant added | VDD 0.24% (0.195% x 1.25); VDD_Qn 0.18% ((0.066% + 0.079%) x 1.25); VSS 0.40% ((0.289% + 0.034%) x 1.25) | sign-off `ir` at both levels |
| trigger period at full occupancy | at most 160 cycles | 160, every frame within the bench's bound of 134 words | bench, workload run |
| cells | 54,000 quadrant, 50,000 top | quadrant 28,401 and top 18,561 synthesized | sign-off `size` |
| bench, coverage | all runs, 90% | all twelve runs at both levels; quadrant 98.49% lines, 97.09% branches; top 98.52% lines, 95.97% branches | sign-off `bench`, `coverage` |
| mutants | 85% of 30, 70% of 20 in control | quadrant 28 of 30 and 18 of 20; top 28 of 30 and 17 of 20 (run record "Surviving mutants of both levels") | sign-off `mutants` |
| four-state isolation | no unknown at the top's outputs | each of the four quadrants isolated in turn, RTL and netlist: no unknown, frames mark it absent | `make xprop`, own checks |
| UPF isolation signal | the signal that drives the clamps' enable, with its sense | `u_clamp_N/enable`, sense low, for all 46 gates of each clamp in the routed netlist; release 1.3's UPF fails the check | own check `upf-isolation` |
| memory BIST on the netlists | all 20 SRAMs | `BIST_PASS 000fffff`, 20 of 20; the planted stuck bit fails SRAM 9 | own checks |
| scan | every chain | 19 chains shift their length (quadrant chains 2,968 and 2,969, top chains 2,096, 2,096 and 95); no spare in a chain | own checks |
| router DRC, antennas | none | 0 and 0 at both levels; 0 strict antenna markers in the top's GDS | flow, sign-off `routing`, `antenna`, own check `antenna-strict` |
| kit DRC and LVS | no marker | none at both levels with the kit's extra rules (quadrant 862 rules); LVS clean | sign-off `drc`, `lvs` |
| decap | used where clean, leakage counted | fill with `decap_8` and `decap_4` where the routed Metal1 leaves room: quadrant 28,838 and 5,262, top 55,638 and 2,923; in the power figures | flow, run record "Decap cells and the kit's DRC" |
| metal density | 35% (Metal1-5), 25% (TopMetal1-2) | not signed off, left to chip assembly: a kit-rule fill reaches 18.2%, 22.4%, 23.2% and 27.9% on the quadrant's Metal2 to Metal5 (release 1.0 layout) | `make fill-trial`, run record "Metal density: a block-level fill trial" |
| link test | PRBS-7 on every enabled link, the traffic stopped as for BIST | every pattern word against the model in the bench's link test parts, on RTL and netlists | sign-off `bench`, `gatesim` |

## State

**Closed.** Both levels are signed off on the new layouts: `eoc_quadrant` SIGNOFF PASS with
29 checks and `recife_eoc` SIGNOFF PASS with 30 checks in `--record` runs with the
kit's extra DRC rules. Setup and hold in `func` are at or above release 1.2 at both levels (top +0.270 ns
and +0.075 ns), and the block draws 96.68 mW against 125 mW. Each mended defect has a test
in the testbench that fails on release 1.3 and passes now (ctx_overflow, enable_midtraffic,
reset_pclk and apb_clk_held), and the UPF's isolation signal has an own check that fails on
release 1.3's UPF. The own checks pass on the routed netlists (flat timing and skew, scan
shift through all 19 chains, netlist BIST, four-state runs, equivalence, strict antennas, the
UPF's isolation signal). Pins, pin order, outline, quadrant places and the spare grid are those
of release 1.3 (empty pin diff).

**Open.**
- Global route overflow: the global route stage ends with 150 gcell edges over the adjusted
  capacity at the top (release 1.3: 77) and 2 in the quadrant (release 1.3: 4), all with free
  tracks. Detailed routing is clean. The top's corner where Q0's strip wires, Q1's interface
  and the register block's ports meet limits it.
- The top's placement is fragile. It has two outcomes, and the mended netlist took the failing
  one with seed 1 (global routing failed), so the top is placed with seed 2. A synthesis of the
  top with no clock gates in the register block took the failing outcome with seeds 1, 2 and 3
  and was dropped (run record "Release 1.4: mended defects of release 1.3 and new layouts").
- Row stretch bound: the fullest 50 um stretch of the top's rows is 100% against a bound of
  87.5% (1,887 stretches over it, 215 in the bottom 40 um), a listed miss of the floorplan
  check.
- Flat setup: the flat check reads +0.023 ns on `mx_ready[11]` (release 1.2: +0.043 ns), a
  listed miss; sign-off reads the top at +0.270 ns. The clamped `mx_ready` outputs of Q2 run
  about 2 mm from their enable register in the center, and the kit's Liberty, which the flat
  check reads, takes pin capacitances at the top of their ranges.
- Sign-off's `shift` setup at the top fell from +1.950 ns to +0.704 ns (release 1.2: +1.678 ns),
  on `rst_n` to the clear pins of Q2's channel registers, which `scan_mode` connects to the raw
  reset and the constraints bound by 6.25 ns.
- The twelve bench runs take about 35 s together in the two-state simulator on this machine,
  and up to 41.3 s under load, against the sign-off command's advice of 40 s.
- Metal density is not signed off: no fill is drawn, and fill is left to chip assembly
  (integration notes).
- Shift mode across the hierarchy is judged by the project's flat check only, since the top's
  sign-off reads the quadrant's functional view. The flat check reads the kit's Liberty (0.1.4)
  and the router's extraction, sign-off its own copy (0.1.3) and its own extraction.
- The repairs leave inverters and buffers without a load in the netlists; they are counted as
  drivers without parasitics by the flat check.
- Mutants survive within the bars, each with a written reason (run record "Surviving mutants of
  both levels"). The SRAM read capture registers and the region stage stay on the free clock
  (specification, Clock gating and power).
- No `make signoff` under the release bars was run from a clean checkout for this release.
  `.ci/run` on a fresh clone of bbc00cc with an empty build and home folder passed (CI EXIT 0
  after 53 minutes), and its build wrote every view of both levels byte for byte as the one
  signed off.

## Release history

| release | commit | what it is |
|---|---|---|
| 1.0 | 7135729 | both levels signed off on the 155-row outline; 156.2 mW at the peak workload. Its checkout builds and signs off on its own with `make signoff` (run record "Release 1.0 from a clean checkout"). |
| 1.1 | a8c28f5 | clock gating at both levels (gates above the contexts' word gates, the index table and read queue; valid-loaded read tags; the top's FIFOs, link assigner, trigger queue, crossing counter and BIST behind 64 gates), gates open during reset, the top's gates on taps of their own with a delay for each early gate, the link FIFO SRAM columns 63 um apart, SPEF views with sign-off's extraction; 95.4 mW. |
| 1.2 | f211b4f | link test mode (`LINK_TEST`, PRBS-7 on every enabled link) as a functional ECO on the routed top of release 1.1, with its own sign-off configuration; the testbench restarts each quadrant by `QUAD_RESET`; flat setup +0.043 ns; 95.6 mW; its figures come from 57782d2. The ECO's patches, stage script, configuration and make rules are kept in `eco/release_1_2/`, outside the build and CI; they run at f211b4f, where `make flow` and `make eco` rebuild its layouts bit for bit (run record "New base layouts of release 1.3"). |
| 1.3 | 8993f47 | new base layouts of both levels with the link test in the RTL: spare cells on a 240 um grid at both levels, decap in the fill, shared SRAM ties and hold cells kept off the bottom rows, the bottom-edge pins of release 1.2 from a table, clamp logic kept to one strip, reserves of the global route 0.55, 0.4 and 0.1, the reset bypass as one multiplexer, hold pads at the top; 95.85 mW. |
| 1.4 | bbc00cc | the defects of release 1.3 mended (quadrant drain step, BIST collar read valid, register block synchronizers and held status word, UPF isolation signal), a testbench part for each, new layouts of both levels: the top placed with seed 2, channel registers of Q0 and Q3 out of the center's middle, hold cells trimmed on failing paths, the pclk reset synchronizer on one clock leaf; 96.68 mW. |

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs `make ci`: the model
check, lock, design, bench and coverage at both levels, mutants of both levels, the flow to
GDS at both levels, early sign-off on each placed layout, the routed layouts against
constraints, macros, supplies, routing and slack, the floorplan and scan check (spares and
their grid included) with its bad cases, flat timing of both levels in both modes, the
four-state runs on the RTL (one for each isolated quadrant, and the reset run), equivalence
of the routed netlists with their RTL, and the UPF's isolation signal against the clamps.

| target | what it does |
|---|---|
| `make flow` | both levels from RTL to GDS and their views (`build/NAME/views`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, UPF, spare report), the layout pictures with the spares marked and the top's row density picture |
| `make own-checks` | flat timing and clk skew across the hierarchy, scan shift through all 19 chains, BIST and four-state runs on the routed netlists, equivalence, strict antennas in the top's GDS (`make antenna-strict`, about 20 minutes), the UPF's isolation signal and sense against the clamps' enable (`make upf-isolation`) |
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
| `scripts/` | floorplan check, the own checks (the UPF check among them), the reset bypass edit, the pin comparison, the level clears of the netlist checks' cell models |
| `runs/` | run table, run records, layout pictures, sign-off excerpts |
| `tools/` | tool command lines, synthesis script, tool notes |
| `eco/release_1_2/` | the link test ECO of release 1.2, kept outside the build and CI; it runs at f211b4f |
