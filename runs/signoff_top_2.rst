Second whole sign-off of the top, and the interface pins
========================================================

Route markers at Q0's interface pins
------------------------------------

After the repairs in the run record "Electrical repair and hold on the link outputs", the top's detailed route ended with four Metal3
spacing markers, each at one of Q0's interface pins on its east edge::

  violation type: Metal Spacing
      srcs: net:_00287_ inst:u_quadrant_0
      bbox = (3211.0850, 52.8200) - (3211.2350, 53.0200) on Layer Metal3
  Violations left: 4 Metal Spacing on Metal3.
    2 at ( 3211.09 115.82 ) - ( 3211.24 126.10 ): an obstruction takes the tracks

The pins were Metal3 stubs 2 um deep (x 3209.68 to 3211.68 in the quadrant). The quadrant's
router had reached each of these four at its middle through a Via3 from Metal4, with a Metal3
patch for minimum area that ran out to x 3211.085. The abstract carries that wire as
obstruction, so the top's wire, which could only start on the free 0.6 um of the stub, came
0.15 um from it against a spacing of 0.21 um. A first try that kept Metal2 and Metal4 of the
top off the stubs changed nothing, since the top's wire was planar already. With interface
pins 4 um deep the block's patch ends 2 um inside the edge, and the top routes with no marker.
The same commit makes the ECO stage repair hold whenever it is under the 0.03 ns margin, since
the rebuilt quadrant came out at +0.003 ns.

=========================================  ============================  ============================
figure                                     2 um pins (d9dfa2e flow)      4 um pins (2763718)
=========================================  ============================  ============================
top route markers, antenna nets            4, 3                          0, 0
quadrant setup / hold after ECO (flow)     +0.793 / +0.057               +0.504 / +0.058
top setup / hold after ECO (flow)          +0.347 / +0.057               +0.414 / +0.042
=========================================  ============================  ============================

Whole run on the layouts of 2763718
-----------------------------------

The quadrant passed its own whole run first (run record "Whole sign-off of the quadrant, runs 2 to 4", run 4), then the top
ran whole with ``--record`` in 8 minutes: SIGNOFF PASS, 30 checks passed. Excerpt::

  PASS  slack        45 of 45 items passed, 48 s
          note: timed by the project's Liberty views as given, not flat: eoc_quadrant
  PASS  gatesim      24 of 24 items passed, 125 s
  PASS  power        4 of 4 items passed, 137 s
          note: each eoc_quadrant counts with the 33.37 mW of its own run
  PASS  ir           6 of 6 items passed, 262 s
  PASS  lvs          11 of 11 items passed, 377 s
          note: black boxes, not checked inside: eoc_quadrant (passed in .../signoff/eoc_quadrant/report.json)
  PASS  drc          3 of 3 items passed, 392 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
          note: nothing fails under the pending row recife_eoc:drc:rule/metal1_pin_Offgrid in signoff 1.6d
  PASS  mutants      2 of 2 items passed, 453 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS recife_eoc: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst setup path runs from the channel register of Q3's trigger tag to the quadrant's pin
(``u_channel_3.trig_tag[1]`` to ``u_quadrant_3/trig_tag[1]``, +0.047 ns), timed against the
quadrant's Liberty view. Flat timing through the quadrant's netlist reads +0.413 ns on the same
layouts (run record "Own checks on the routed netlists"). Hold is worst on the second stage of the APB block's clk-running
synchronizer (+0.067 ns).

IR drop, static at the workload's power:

=========  ==========  ==================================================
rail       drop        worst point
=========  ==========  ==================================================
VDD        0.436%      a leaf buffer of the center clock tap
VDD_Qn     0.114%      at each quadrant's supply pins (plus 0.051% inside)
VSS        0.579%      a hold buffer in the top strip above Q0
=========  ==========  ==================================================

The metal1 pin grid item, a tool item since the first top run, no longer fails, so its
pending row was removed, and with it the project's stand-in check. Not signed off by this run:
the kit's extra DRC rules and metal density, which the configuration leaves out as the command
allows above 10,000 cells, and flat timing, which the project's own check covers.
