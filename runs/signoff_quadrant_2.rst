Whole sign-off of the quadrant, runs 2 to 4
===========================================

Run 2: a layout that changed under the run
------------------------------------------

The second whole run (``signoff run signoff/eoc_quadrant.toml --record``) started at 12:49 on
commit d9dfa2e's layout and failed electrical (13 clock-gate enable pins at 2.708 ns slew against
2.507) and LVS (4,340 opens, 2,273 shorts). Both were misread at the time as faults of the layout.

Diagnosis, from the run's own folder and the build: at 12:50, a minute into the run, a ``make``
run of the flow rewrote every stage of ``build/eoc_quadrant`` (the flow of commit d9dfa2e, whose
stage inputs had changed since the layout of 12:29). Checks that read the files early saw the
older layout, later ones the newer:

- LVS named the wrong cells. Its first open lies "with ANTENNA_1/A (1764.24, 88.83)"; in the
  DEF under test ANTENNA_1 stands at (2303.52, 79.38), and at (1764.24, 88.83) there are only
  fillers and hold buffers. The extracted layout held 23,417 ``sg13g2_fill_8`` against 23,324 in
  the DEF, and other cell counts differed the same way, so the extracted GDS and the compared
  database came from different layouts.
- The same layout, unchanged since 12:50, passed ``--only electrical,slack`` at 15:20 (setup
  +0.692 ns, hold +0.072 ns), with no slew over its limit.

Since then no flow runs in ``build/`` while a sign-off runs there; layout experiments use a
build folder of their own (``make ... BUILD=other``).

Run 3: commit d9dfa2e's layout, unchanged
-----------------------------------------

SIGNOFF PASS, 28 checks passed, in 7 minutes. Figures: setup +0.692 ns, hold +0.072 ns, power
31.405 mW, cell area 1.0839 mm2 in a core of 1.7814 mm2, wire 3.249 m.

Run 4: commit 2763718's layout
------------------------------

This layout has interface pins 4 um deep (the top's router broke Metal3 spacing at four of Q0's
2 um pins, see the run record "Electrical repair and hold on the link outputs") and hold repaired to 0.03 ns in the ECO stage. SIGNOFF PASS,
28 checks passed, in 7 minutes; its figures are the quadrant's rows of ``signoff.csv``. Excerpt::

  PASS  electrical   19 of 19 items passed, 82 s
  PASS  slack        30 of 30 items passed, 86 s
  PASS  gatesim      24 of 24 items passed, 174 s
  PASS  routing      6 of 6 items passed, 264 s
  PASS  ir           2 of 2 items passed, 280 s
  PASS  mutants      2 of 2 items passed, 295 s
  PASS  lvs          10 of 10 items passed, 372 s
  PASS  drc          3 of 3 items passed, 420 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  figures: ... cell_area_um2=1.0774e+06 wire_length_um=3.2586e+06 power_mw=33.367 period_ns=6.25
           setup_slack_ns=0.31175 hold_slack_ns=0.085143
  SIGNOFF PASS eoc_quadrant: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup at sign-off (+0.312 ns) reads less than the flow's last extraction (+0.504 ns) on this
layout; on run 3's layout the two were +0.692 and +0.793. Not diagnosed further, since both
pass. Left out by the configuration, and so not signed off by these runs: the kit's extra DRC
rules (``[decks] extra_rules = false``, as the command allows above 10,000 cells) and metal
density. Surviving mutants of this run (the mutants check passes with them): 14, 18, 22 and 27
of the 30, and 91, 97, 104 and 110 of the control set. The run record "Surviving mutants of both levels" gives the tests that
were added for three of them and the reasons for the rest.
