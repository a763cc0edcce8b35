Outline for 62% utilization
===========================

The floorplan of the earlier layouts (commit 7bf8ff4) kept the planned outline: quadrants of
3,211.68 um by 565 um in a die of 14,510 um by 625 um. With the placed areas at RTL freeze the
quadrant placed at 65.4% of that outline, 3.4 points over the 62% target, and the floorplan check
passed it because it only held utilization between 50% and 70%. The outline is now derived from
the placed areas (Recife-EOC Specification, Floorplan, Sizes): 155 rows of 3.78 um give
partitions 595.24 um high, a quadrant is 3,229.44 um wide, and the die is 14,510 um by 655.24 um.
Everything else (SRAM places, pins, grid gaps, taps, clock trunk, channels) follows the outline
by query.

Floorplan check
---------------

The check now holds each quadrant and the top center to 62% within half a point at detailed
placement, and the 70% routability bound, after the clock tree and repair, is an item of its own.
On the layouts of commit 7bf8ff4 (a clean build of commit 5ff32fc, the same layouts) it fails as
it must::

  FAIL utilization: eoc_quadrant 65.4% of 1.815 mm2 at detailed placement (target 62% within 0.5 points)
  PASS routability: eoc_quadrant 69.0% in 11_eco.def (at most 70%)
  PASS utilization: recife_eoc top center 62.1% of 0.906 mm2 at detailed placement (target 62% within 0.5 points)
  FLOORPLAN FAIL: 1 failed

On the new layouts::

  PASS utilization: eoc_quadrant 61.7% of 1.922 mm2 at detailed placement (target 62% within 0.5 points)
  PASS routability: eoc_quadrant 65.0% in 11_eco.def (at most 70%)
  PASS utilization: recife_eoc top center 62.1% of 0.912 mm2 at detailed placement (target 62% within 0.5 points)
  PASS routability: recife_eoc top center 63.4% in 11_eco.def (at most 70%)

The bad floorplan case in CI also fails both items now: its four SRAMs alone fill 11.7% of the
outline, and cut down around two of them 79.2%.

What the new outline opened
---------------------------

Taps. The first build on the new outline failed the floorplan check's tap rule::

  FAIL taps: every supply tap has a VSS tap within 60 um: none beside x 1211.0, x 12491.5

The top's grid keeps each quadrant riser free of its own TopMetal1 straps with an obstruction
60 um wide around it. With the new quadrant width, the edge of that zone fell within 1 um of the
next VSS strap beside two risers, and the grid generator dropped that strap as well, so the VSS
tap went to a strap 86 um away. The zones now take the riser and 5 um either side, widened to
the middles of the gaps between the core straps, so no strap stands within spacing of a zone
edge. Every supply tap then has its VSS tap within 60 um (59.0 um at most).

Transitions. The second build passed sign-off's timing checks but failed ``electrical``::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_quadrant_0/scan_mode 2.686 ns (at most 2.507)

The net runs 4.3 mm from a buffer in the center to Q0's interface pins (0.75 pF). The flow read
1.80 ns there and did not repair it: its extraction sets the vias to a tenth of the kit's
resistance and reads the slow corner's capacitance without sign-off's factor of 1.12, and the
same net carries 2,275 ohm in the flow's SPEF against 3,782 ohm in sign-off's. The top's routed
stages now extract as sign-off does (run record "Flow against sign-off on the top's long wires"),
and the ECO stage repaired the net with the other nine transitions that it then saw.

Congestion. Global routing of the top reports 132 edges over their derated capacity, against 61
before, all with free tracks and no violation after detailed routing. The hot spot moved from the
two channels (37 edges before, none now) to the 33 um gap between the two columns of link FIFO
SRAMs at the center's middle (x 7,229 to 7,236 um, 72 edges), the only vertical path past the
SRAMs for the nets between the bottom-edge ports and the logic above them. It is left as it is.

Correlation on the new layout
-----------------------------

``make correlate-top`` on the new top, against sign-off's timing reports of the same layout
(flow slack less sign-off's on sign-off's 20 worst endpoints, max, mean and min, in ns):

==========================  ========================  ========================
check                       nominal extraction        top's model
==========================  ========================  ========================
setup ``func``, slow        +0.235, -0.054, -0.101    -0.076, -0.223, -0.250
setup ``shift``, slow       +0.107, +0.079, +0.070    -0.148, -0.160, -0.163
hold ``func``, fast         +0.003, -0.007, -0.032    -0.000, -0.012, -0.031
==========================  ========================  ========================

The worst endpoint at sign-off, ``u_quadrant_0/bx_count[0]`` (+0.432 ns), reads +0.643 ns on the
nominal extraction and +0.355 ns with the model.

Whole sign-off
--------------

The quadrant passed whole sign-off with ``--record`` on the layout of commit c182084 (setup
+1.190 ns, hold +0.061 ns, 28.54 mW, IR drop 0.049% on VDD and 0.041% on VSS, DRC 2,603 s)::

  SIGNOFF PASS eoc_quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The rebuild that brought the top's wire model made the quadrant's DEF, LEF, Liberty and netlist
again bit for bit, but its GDS carries new time stamps. The top's whole run on that build::

  ERROR lvs          11 of 12 items passed, 472 s
          error inside/eoc_quadrant: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
  ERROR drc          2 of 3 items passed, 12675 s
          error run: klayout exited with -9: ...
  FAIL  levels       0 of 1 items passed, 0 s
          fail eoc_quadrant: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL recife_eoc (not signed off): 27 passed; failed: drc, lvs, levels; not applicable: frozen, rebuilt, faults, record

Its other checks passed: setup +0.432 ns (``func``) and +1.127 ns (``shift``), hold +0.070 ns,
``electrical``, ``ir``, ``goals`` (die 9.5075 mm2), ``mutants`` and ``gatesim``. The kit's deck
took 2,694 s on the previous outline; in this run it was killed at 12,675 s, while the machine's
clock moved by about 2.5 hours, and it reported no marker.

Two changes followed (commit 57ed923). The GDS merge writes no time stamps, so two merges of the
same layout give the same file, and the top's configuration doubles every tool's time-out
(``patience = 2``). Both levels then ran whole with ``--record`` on one build of that commit,
the quadrant first. The layouts are those above: DEF, netlist, LEF, Liberty and SPEF are
unchanged, and only the GDS files lost their time stamps::

  PASS  drc          3 of 3 items passed, 2882 s
  SIGNOFF PASS eoc_quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  PASS  power        4 of 4 items passed, 322 s
          note: each eoc_quadrant counts with the 28.54 mW of its own run
  PASS  ir           6 of 6 items passed, 396 s
  PASS  lvs          11 of 11 items passed, 495 s
          note: black boxes, not checked inside: eoc_quadrant (passed in .../signoff/eoc_quadrant/report.json)
  PASS  drc          3 of 3 items passed, 2671 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS recife_eoc: 30 passed; not applicable: frozen, rebuilt, faults, record

The quadrant reads setup +1.189 ns, hold +0.061 ns and 28.54 mW. The top reads setup +0.432 ns
in ``func`` (``u_channel_0.bx_count[0]`` to Q0's pin) and +1.127 ns in ``shift`` (the ``rst_n``
bypass into the link receive FIFOs, under its 6.25 ns maximum delay), hold +0.070 ns, and
156.2 mW with the four quadrants counted. IR drop at the workload's power, against each level's
share:

=========  ======  =====  ===============================================
rail       drop    share  worst point
=========  ======  =====  ===============================================
VDD        0.407%  0.8%   a leaf buffer of the center clock tap
VDD_Qn     0.099%  0.8%   each quadrant's supply pins (0.049% inside)
VSS        0.459%  0.8%   a hold buffer in the top strip above Q1
=========  ======  =====  ===============================================

``runs/signoff.csv`` holds both levels' figures of these runs.

Own checks on the same layouts (flat figures read the hand-off views' nominal extraction)::

  FLAT TIMING slow PASS: setup worst slack 0.458 ns, TNS 0.000 ns, hold worst slack 0.224 ns, TNS 0.000 ns
  CLK SKEW slow PASS: 0.344 ns across 51660 registers, limit 0.7 ns
  FLAT TIMING fast PASS: setup worst slack 1.955 ns, TNS 0.000 ns, hold worst slack 0.066 ns, TNS 0.000 ns
  CLK SKEW fast PASS: 0.140 ns across 51660 registers, limit 0.7 ns
  FLAT TIMING shift slow PASS: setup worst slack 1.199 ns, TNS 0.000 ns, hold worst slack 0.224 ns, TNS 0.000 ns
  SCAN PASS: 19 chains shift their length, 3031 edges at 50 ns
  NETLIST BIST PASS: BENCH PASS, 4 BIST_PASS reads, 90 s
  XPROP PASS: 12 frames without quadrant 0, no unknown output (and quadrants 1 to 3, and the reset run)
  EQUIVALENCE eoc_quadrant PASS: exit 0 after 11 s
  EQUIVALENCE recife_eoc PASS: exit 0 after 7 s
  ANTENNA STRICT PASS: 0 markers in 31 rule categories

Before and after
----------------

=======================================  ===============================  ===============================
figure                                   before (7bf8ff4)                 after (c182084, 35c98f2)
=======================================  ===============================  ===============================
quadrant outline                         3,211.68 x 565 um                3,229.44 x 595.24 um
die                                      14,510 x 625 um                  14,510 x 655.24 um
quadrant utilization, placed / final     65.4% / 69.0%                    61.7% / 65.0%
top center utilization, placed / final   62.1% / 63.5%                    62.1% / 63.4%
quadrant setup, hold (sign-off)          +0.993, +0.075 ns                +1.189, +0.061 ns
quadrant setup, hold (flow)              +0.962, +0.051 ns                +1.066, +0.054 ns
top setup, hold (sign-off)               +0.443, +0.072 ns                +0.432, +0.070 ns
top setup, hold (flow)                   +0.740, +0.034 ns                +0.307, +0.067 ns
global-route overflow, quadrant / top    103 / 61 edges                   15 / 132 edges
clk skew, slow / fast (flat)             0.430 / 0.144 ns                 0.344 / 0.140 ns
IR quadrant VDD / VSS                    0.042% / 0.049%                  0.049% / 0.041%
IR top VDD / VSS                         0.454% / 0.518%                  0.407% / 0.459%
IR top VDD_Qn, to the quadrant pins      0.100%                           0.099%
power, quadrant                          29.10 mW                         28.54 mW
power, top with the quadrants            158.4 mW                         156.2 mW
wire length, quadrant / top              3.137 / 2.156 m                  3.035 / 2.164 m
=======================================  ===============================  ===============================
