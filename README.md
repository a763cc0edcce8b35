# Recife-EOC

Recife-EOC is the end-of-column periphery of a hybrid pixel readout chip, in IHP SG13G2 at
160 MHz. It sits in a 14.5 mm by 0.625 mm strip between the pixel matrix and the pad row,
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

Figures come from the runs named in the last column, on the layouts that `make flow` builds from
commit 7bf8ff4 (RTL frozen at a7fbbd9, testbench of commit 64edad4), on which both levels passed
whole sign-off with the configuration of commit 893ba7f (run table, rows "tap drivers"; the
quadrant's layout is the same bit for bit as that of commit 0921d95, rows "clock trees", whose
sign-off figures it keeps). Slack is at the slow corner (1.08 V, 125 C) with 5% OCV
and 0.19 ns uncertainty after extraction, hold at the fast corner, unless noted.

| target | limit | measured | run |
|---|---|---|---|
| clock `clk` | 6.25 ns (160 MHz) | setup +0.993 ns quadrant, +0.443 ns top (quadrant as its Liberty view); hold +0.075 / +0.072 ns | whole sign-off, run records "Clock trees without fixed repeater spacing" (quadrant) and "Tap delay chains ahead of the tap drivers" (top) |
| flat timing across the hierarchy | met | `func`: setup +0.708 ns slow, hold +0.051 ns fast; `shift`: setup +0.585 ns slow, hold +0.051 ns fast | own checks (run record "Tap delay chains ahead of the tap drivers") |
| data transitions | 1.0 ns (project's rule; kit 2.5 ns) | met in both modes at every corner | sign-off `electrical` |
| setup / hold uncertainty | 190 / 50 ps | as set in every SDC (sign-off `sdc` passes) | whole sign-off |
| port budgets (matrix, TTC, links, APB) | 2.5, 3.1, 2.8, 25 ns | as set, against the mean clock arrival (`sdc` passes) | whole sign-off |
| skew on `clk` across the strip | 0.7 ns | 0.430 ns slow, 0.144 ns fast, 51,660 registers | own checks (run record "Tap delay chains ahead of the tap drivers") |
| clock tree, quadrant | | 3,998 buffers, path depth 7 to 9, insertion 1.36 to 1.52 ns (slow) | clock stage log, run record "Clock trees without fixed repeater spacing" |
| utilization | 62% | quadrant 65.4% placed (69.0% final), top center 62.1% placed (63.5% final) | floorplan check |
| channels between partitions | at most 30 um | 29.76 um, no cells | floorplan check |
| IR drop, quadrant rail | 0.7% at workload power | 0.049% in the quadrant, 0.100% at the top up to its pins | whole sign-off, both levels |
| IR drop, always-on rail | 0.8% at workload power | VDD 0.454%, VSS 0.518% | whole sign-off of the top |
| power at the workload | | 29.1 mW a quadrant (clock buffers 10.0 mW), 158.4 mW in all (typical corner) | whole sign-off, both levels |
| trigger period at full occupancy | at most 160 cycles | 160 (134 words a frame) | bench, workload run |
| cells | 54,000 quadrant, 50,000 top | 27,926 and 18,247 synthesized | sign-off `size` |
| bench | all runs pass | 12 of 12 at both levels | sign-off `bench` |
| coverage | 90% lines and branches | 98.25% and 97.24% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | quadrant 27 of 30 and 17 of 20; top 28 of 30 and 17 of 20 | sign-off `mutants`, run record "Surviving mutants of both levels" |
| router DRC, antennas | none | 0 and 0 at both levels | flow, sign-off `routing` and `antenna` |
| antennas across the partitions' edges | none | 0 markers in the top's GDS, quadrants flat | own check `antenna-strict` (run record "Own checks on the routed netlists") |
| kit DRC and LVS | no marker | clean at both levels, main and extra rules; density not checked (no fill) | whole sign-off, run table rows "clock trees" (quadrant) and "tap drivers" (top) |
| metal density | kit's global minimum 35% (Metal1-5), 25% (TopMetal1-2) | not signed off: with a kit-rule fill the quadrant reaches 17.3%, 22.3%, 21.9% and 27.7% on Metal2 to Metal5 | `make fill-trial`, run record "Metal density: a block-level fill trial" |

## State

Both levels are taken from RTL to GDS and the hand-off views by `make flow`, on the designed
floorplan at 6.25 ns, with scan stitched into 19 chains, the designed clock trunk, power grids
with supply pins only at the taps, and the UPF in `upf/`. Six contexts per quadrant come nearest
the planned 27,000 cells (run record "Context count from the first synthesis"). The RTL is frozen at commit a7fbbd9 (see the
specification, RTL freeze).

**Signed off.** On the layouts that `make flow` builds from commit 7bf8ff4, `signoff run` passed
whole at both levels with the configuration of commit 893ba7f, which runs the kit's extra DRC
rules: SIGNOFF PASS for `eoc_quadrant` (28 checks, run on the same quadrant layout built from
commit 0921d95) and for `recife_eoc` (30 checks, the quadrant's LVS and DRC taken from its own
passing run on the same GDS), both with `--record`.
The figures are recorded in `runs/signoff.csv`, and `signoff/pending` is empty and removed. The
project's own checks (flat timing in both modes, skew, scan shift, netlist BIST, four-state runs,
equivalence, and antennas across the partitions' edges in the top's GDS) pass on the same
layouts, and each reports its planted fault. Commit 0921d95 built both levels' clock trees
without a fixed repeater spacing, which took the quadrant's tree from 22 to 26 levels and 5,777
buffers to 7 to 9 levels and 3,998, and its power from 32.8 to 29.1 mW, and balanced the top's
taps on both corners, which flat hold at the link outputs had asked for (run record "Clock trees
without fixed repeater spacing"). Commit 7bf8ff4 moved the top taps' delay chains ahead of each
tap's own `sg13g2_buf_8`, which now drives its tree's roots: the west tree's roots, 1.1 mm apart,
had been driven by an `sg13g2_buf_2` with a 0.64 ns edge (run record "Tap delay chains ahead of
the tap drivers"). The layouts before it (commit 662ac11, rebuilt unchanged on a
replaced machine from 893ba7f) had also passed whole sign-off at both levels (run table, rows
"transitions" and "new machine").

Left out by the sign-off configuration, and so not signed off: metal density. No fill is drawn,
and the quadrant without fill fails the kit's seven global minimum-density rules (Metal1 to
TopMetal2); every other main and extra rule of the kit's deck passes at both levels. A trial fill
with the kit's filler rules still leaves Metal2 to Metal5 below the 35% minimum, since too little
room lies between the routed wires; the global minima are left to chip assembly (run record
"Metal density: a block-level fill trial"). Shift mode across the hierarchy is covered by the project's flat check only,
since the top's sign-off sees the quadrant through its functional timing view. The eleven
mutants that survive (the check passes with them) are listed in run record "Surviving mutants of both levels", each with
the reason why no port can show it. At the top, the flow's last setup slack (+0.740 ns) reads
0.3 ns more than sign-off's (`func` +0.515 ns, `shift` +0.443 ns). The difference lies in the
top's long wires (trunk, quadrant links), which sign-off reads heavier: on its worst path one net
carries 237.6 fF against the flow's 213 fF, in line with sign-off's note that its slow corner
takes the nominal extraction's capacitance times 1.12. The quadrant, with short wires, agrees
within 0.03 ns. A flow that scaled its extraction so read the quadrant 0.22 ns below its
sign-off and was not kept; changes at the top are judged by sign-off's timing checks (run
record "Tap delay chains ahead of the tap drivers"). The quadrants' hold margin is +0.075 ns at sign-off (flow
repair to 0.03 ns beyond the 50 ps uncertainty).

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs `make ci`:
the model check, lock, design, bench and coverage at both levels, mutants at both levels,
the flow to GDS at both levels, early sign-off on each placed layout, the routed layouts
against constraints, macros, supplies, routing and slack, the floorplan and scan check with its
bad case, flat timing of both levels in both modes, the four-state runs (one for each isolated quadrant, and the reset run) and equivalence of the routed netlists with the RTL.

| target | what it does |
|---|---|
| `make flow` | both levels from RTL to GDS and the hand-off views (`build/NAME/views`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make own-checks` | flat timing and clk skew across the hierarchy, scan shift through all 19 chains, BIST and four-state runs on the routed netlists, equivalence, strict antennas in the top's GDS (`make antenna-strict`, about 20 minutes) |
| `make own-checks-bad` | plants one fault for each own check and passes only when each check reports it |
| `make fill-trial` | draws a trial metal fill into a copy of the quadrant's GDS and prints each layer's density (outside the flow and CI) |
| `make model` | the two Murphi models (outside CI; needs Debian's `rumur`) |
| `make signoff` | rebuilds both levels and runs the whole sign-off at each level, then the own checks |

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
