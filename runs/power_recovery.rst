Power recovery
==============

At release 1.0 the block drew 156.2 mW at the peak workload, and about four fifths of it was
the clock: 1,366 registers and the clock pins of 1,021 gates on the free clock in each
quadrant, and 4,262 of the top's 4,281 registers. Release 1.1 gates the registers by the plan in
the Recife-EOC Specification (Clock gating and power) and brings the block to 95.4 mW
against the limit of 125 mW, with every target of release 1.0 still met. Two things are worse:
the top's global route still overflows (126 edges, below), and the flat setup margin across the
hierarchy is down to +0.002 ns on sign-off's extraction.

The figures by class come from sign-off's instance power table of each level (typical corner,
activity of the testbench's workload run), sorted by ``scripts/power_classes.py``, which follows
each clock pin back through the tree to a gate or to the free clock. The top's own cells count
the clock trunk, taps and delay chains as clock buffers above the gates. Before: the ``--record``
runs of both levels on the build of commit 57ed923 (layouts of release 1.0). After: the
``--record`` runs of ``eoc_quadrant`` on the build of commit e808e83 and of ``recife_eoc`` on the
build of commit 818515e, whose quadrant layout is the same bit for bit.

Quadrant
--------

==================================  ==================  ==================
class                               before: cells, mW   after: cells, mW
==================================  ==================  ==================
registers on the free clock         1,366   8.77        838     5.45
gated registers                     10,499  3.01        11,027  2.83
clock gates on the free clock       1,021   2.74        203     0.76
clock gates behind gates            0       0           752     0.09
clock buffers above the gates       483     9.03        284     4.51
clock buffers behind the gates      2,099   0.41        2,740   0.50
SRAMs                               4       2.97        4       2.97
other logic                         24,459  1.63        25,385  1.55
in all                                      28.54               18.66
==================================  ==================  ==================

Top, own cells
--------------

==================================  ==================  ==================
class                               before: cells, mW   after: cells, mW
==================================  ==================  ==================
registers on the free clock         4,262   25.41       790     4.88
gated registers                     19      0.00        3,491   2.55
clock gates on the free clock       5       0.00        69      0.22
clock gates behind gates            0       0           0       0
clock buffers above the gates       763     11.19       639     6.57
clock buffers behind the gates      5       0.00        724     1.07
SRAMs                               4       1.48        4       1.48
other logic                         19,908  3.90        22,435  4.00
in all                                      41.98               20.76
==================================  ==================  ==================

Block and closure
-----------------

==================================  ==========================  ==========================
figure                              before                      after
==================================  ==========================  ==========================
power, block (quadrants counted)    156.2 mW                    95.4 mW
power, each quadrant                28.54 mW                    18.66 mW
power, top's own cells              42.0 mW                     20.76 mW
gating ratio, quadrant              88.5% of 11,865             92.9% of 11,865
gating ratio, top                   0.4% of 4,281               81.5% of 4,281
clock buffers, quadrant             2,582                       3,024
clock buffers, top                  768                         1,363
skew, flat (slow, fast)             0.344, 0.140 ns             0.552, 0.226 ns
insertion at the top's clk pin      2.75 to 3.19 ns slow        3.39 to 4.02 ns slow
setup, sign-off                     +1.189 quad, +0.432 top     +1.050 quad, +0.224 top
hold, sign-off                      +0.061 quad, +0.070 top     +0.038 quad, +0.058 top
flat setup / hold                   +0.458 / +0.066 ns          +0.002 / +0.013 ns
utilization, placed                 61.7% quad, 62.1% center    61.7% quad, 62.2% center
IR at 1.25 times, VDD               0.51%                       0.28%
IR at 1.25 times, VDD_Qn            0.19%                       0.11%
IR at 1.25 times, VSS               0.63%                       0.42%
==================================  ==========================  ==========================

The flat figures of release 1.0 read the views' nominal extraction; those of release 1.1 read
sign-off's extraction of each corner, which the SPEF views now carry. On the release 1.0 layouts
the change alone moved the flat check from +0.458 to +0.217 ns of setup, from +0.066 to +0.008 ns
of hold and from 0.140 to 0.249 ns of fast-corner skew (views written from the same databases
with the new view stage; slow-corner skew 0.344 to 0.349 ns). The IR rows add each level's drop
and scale it by 1.25; the quadrant's own drop is VDD 0.026% and VSS 0.041%.

What was built
--------------

The plan's estimate was about 16.8 mW a quadrant and about 20 mW for the top; the quadrant came
out at 18.7 mW because the region stage stayed on the free clock and the SRAM read capture
registers were not gated, and the top at 20.76 mW. In the quadrant, a gate above each
context's 32 word gates, a gate above each region's index table and read queue with explicit
entry gates below, and valid-loaded read tags and context outputs took 1,346 sinks off the free
clock, so that 199 fewer buffers stand above the gates. At the top, the receive FIFOs' storage
(a gate for each four entries, with each entry's write condition kept), their input words, the
link assigner, the trigger queue, the crossing counter, the frame number and data word, BIST and
the clock domain's copies of the settings went behind 64 gates.

Three faults came up on the way and were fixed at their cause:

- Gates that opened on a change of their register's input left those registers unknown for
  good in the netlists' four-state runs (Recife-EOC Design Review, cases 19 and 20). The region
  stage went back on the free clock, and the read tags load with their valids.
- The top's registers behind gates saw the edge about 0.6 ns after those on the same tap, and
  the flat skew read 1.102 ns. The gates hang on taps of their own, whose delay chains are set
  for their latest gate, and each earlier gate gets buffers ahead of its clock pin (305 on the
  final layout).
- With the reset low from power-up, a register behind a closed gate saw neither a clock edge
  nor a falling reset, and the flip-flop models kept its power-up value: the netlist BIST run
  read frame number 2433 for 0, and the RTL testbench with random initial values failed with
  two of eight seeds. Every gate of the top now also opens while its domain's reset is
  asserted, and all twelve runs pass with random initial values.

Top floorplan and global route
------------------------------

The release 1.0 review found 132 global route edges over capacity between the two columns of
link FIFO SRAMs. The columns now stand 63.36 um apart, the gap holds no cells, and registers that
global placement leaves beside the center move into it. On the release 1.0 netlists this gave 5
to 15 edges, none in the gap. On the gated netlists global placement spilled receive FIFO storage
and channel registers into the strips beside the center, and the trials gave:

===================================================  ============  ===================  =============
top floorplan on the gated RTL                       edges over    flow setup           center util
===================================================  ============  ===================  =============
release 1.0 floorplan                                347           +0.018 ns            61.1%
SRAM gap 63 um, thinned bands at the interface pins  285           +0.128 ns            61.4%
gap 63 um, registers beside the center moved in      53 to 89      +0.109 ns            61.7%
the same, gates open in reset, density 0.7           773 to 1,301  +0.005 to +0.058 ns  60.2 to 60.6%
the same, placement density 0.8 (taken)              126           +0.002 ns            62.2%
===================================================  ============  ===================  =============

Two more runs at density 0.7 stopped in global routing on congestion beside the center.

Detailed routing is clean on every layout that reached it. Global routing of the top is therefore not yet
free of overflow: the taken layout has 126 edges over their derated capacity, 46 of them with
more wires than free tracks, most in the bottom strip at the center's west edge and over
Q2, and this finding stays open.

The top also failed its first whole sign-off on the gated layout (``electrical``): six quadrant 3
clamp inputs at 1.26 ns against the 1.0 ns data limit behind wires longer than 800 um, and the
``pclk`` port driving twelve tree leaves against the fanout limit of 8. The top's repairs before
routing now buffer every wire over 800 um, and ``pclk``'s leaves hang on two root buffers.

Reports
-------

``eoc_quadrant``, ``signoff run signoff/eoc_quadrant.toml -j 8 --record``, excerpt::

  PASS  electrical   19 of 19 items passed, 172 s
  PASS  slack        30 of 30 items passed, 199 s
  PASS  power        3 of 3 items passed, 559 s
  PASS  ir           2 of 2 items passed, 647 s
  PASS  mutants      2 of 2 items passed, 1008 s
  PASS  drc          3 of 3 items passed, 2714 s
  figures: ... power_mw=18.665 period_ns=6.25 setup_slack_ns=1.0497 hold_slack_ns=0.038454 ...
  SIGNOFF PASS eoc_quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``recife_eoc``, ``signoff run signoff/recife_eoc.toml -j 8 --record``, excerpt::

  PASS  electrical   19 of 19 items passed, 89 s
  PASS  slack        45 of 45 items passed, 90 s
  PASS  power        4 of 4 items passed, 299 s
          note: each eoc_quadrant counts with the 18.66 mW of its own run
  PASS  ir           6 of 6 items passed, 508 s
  PASS  mutants      2 of 2 items passed, 1221 s
  PASS  drc          3 of 3 items passed, 2705 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... power_mw=95.42 period_ns=6.25 setup_slack_ns=0.2243 hold_slack_ns=0.058112 ...
  SIGNOFF PASS recife_eoc: 30 passed; not applicable: frozen, rebuilt, faults, record

The goal on the block's power (at most 125 mW) is one of the four goals that pass. The first
whole run of the top on the gated layout (commit 1caf236) stopped at ``electrical`` and was ended;
its fixes are above.

The quadrant's run ran its RTL checks (bench, coverage, mutants) before the two top-only RTL
commits 7746f57 and aec7704, which leave the quadrant's netlist and layout the same. The top's
run and the release run judged the final RTL.

Not checked here: the kit's metal density rules (left to chip assembly, as for release 1.0).
