# Recife-EOC

Recife-EOC is the end-of-column periphery of a hybrid pixel readout chip, in IHP SG13G2 at
160 MHz. It sits in a 14.5 mm by 0.625 mm strip between the pixel matrix and the pad row,
buffers every hit of sixteen column regions for the trigger latency, matches each trigger
against its window and sends the matching hits as one frame over four 16-bit output links.
It is built as two levels: the always-on top `recife_eoc` and the partition `eoc_quadrant`,
placed four times (Q2 and Q3 mirrored), each quadrant on its own supply.

![recife_eoc routed](runs/recife_eoc_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Targets and results

Figures come from the runs named in the last column, on commit FIGURES_COMMIT. Slack is
at the slow corner (1.08 V, 125 C) with 5% OCV and 0.19 ns uncertainty after extraction, hold
at the fast corner, unless noted.

RESULTS_TABLE

## State

STATE_TEXT

## Building and testing

The test command is `bash .ci/run`, which installs what it uses and runs `make ci`:
the model check, lock, design, bench and coverage at both levels, mutants at both levels,
the flow to GDS at both levels, early sign-off on each placed layout, the routed layouts
against constraints, macros, supplies, routing and slack, the floorplan and scan check with its
bad case, the two four-state runs and equivalence of the routed netlists with the RTL.

| target | what it does |
|---|---|
| `make flow` | both levels from RTL to GDS and the hand-off views (`build/NAME/views`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make own-checks` | flat timing and clk skew across the hierarchy, scan shift through all 19 chains, BIST and four-state runs on the routed netlists, equivalence |
| `make model` | the two Murphi models (outside CI; needs Debian's `rumur`) |
| `make signoff` | rebuilds both levels and runs the whole sign-off at each level, then the own checks |

`build/` is best made a link to a scratch folder before the first build.

The project needs the machine's sign-off command, `signoff`, which judges every level; only
its SIGNOFF PASS is signed off. The tools that run synthesis, placement and routing,
simulation and equivalence, with their versions and the step each runs, are listed in
`tools/README.rst`; their command lines are all in `tools/tools.mk`. The open tools used are
OpenROAD (pictures and timing sessions), KLayout (GDS merge and pictures), Verilator and
Python 3.11 with pytest.

## Repository

| folder | contents |
|---|---|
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
