Own checks on the routed netlists
=================================

These checks cover what the sign-off command does not: flat timing across the hierarchy, clk skew
over the whole strip, scan shift through all 19 chains, memory BIST and the four-state benches on
the routed netlists, and equivalence of each level's routed netlist with its RTL. Each is one make
target and prints a PASS or FAIL line with its figure. ``make own-checks-bad`` plants one fault for
each check and passes only when every check reports its fault.

============================  ===================  ==================================================
check                         target               inputs
============================  ===================  ==================================================
flat timing, clk skew         ``flat-timing``      both routed netlists, each level's SPEF (quadrant SPEF
                                                   on ``u_quadrant_0`` to ``u_quadrant_3``), the top's
                                                   functional SDC, slow and fast kit Liberty,
                                                   propagated clocks, one session a corner
scan shift                    ``scan-shift``       both netlists, cells from the kit's Liberty, chain
                                                   lengths from each level's ``scan_chains.tsv``
memory BIST                   ``netlist-bist``     both netlists, the testbench's ``+test=bist`` run
four-state benches            ``netlist-xprop``    both netlists, the kit's cell models, ``-nospecify``
equivalence                   ``equivalence``      routed netlist of each level against its RTL, the top
                                                   with ``eoc_quadrant`` as a black box
============================  ===================  ==================================================

The flat session narrows the top's SRAM query, which with ``-hierarchical`` would also find the
sixteen quadrant SRAMs, to the top's own level, and sets the quadrant's SRAM read multicycle again on
each instance. Skew is the spread of the clk arrival at every rising-edge register of the top and the
four quadrants, midway between early and late arrival so that the 5% derates do not widen it. The
testbench and the shift bench run two-state, as sign-off runs the testbench, with cell models written
from the kit's Liberty and a hand-written model of ``sg13g2_slgcp_1``, which those leave out.

Results
-------

Netlists of the quadrant from 09:10 and of the top from 09:06, both built before the RTL changes
that are in progress, so the top's netlist does not match its current RTL.

===========================  =========================================================  ======
check                        figure                                                     result
===========================  =========================================================  ======
setup, slow                  WNS -0.767 ns, TNS -2.147 ns                               FAIL
hold, slow                   WNS -0.096 ns, TNS -0.620 ns                               FAIL
setup, fast                  WNS 2.108 ns                                               PASS
hold, fast                   WNS -0.127 ns                                              FAIL
clk skew, slow               0.366 ns over 51,411 registers (limit 0.7 ns)              PASS
clk skew, fast               0.164 ns over 51,411 registers                             PASS
scan shift                   2 of 19 chains shift their length (16, 17)                 FAIL
memory BIST                  BIST passes (39.6 us, STATUS 0x0F), planted fault found,   FAIL
                             36 frame errors in the traffic after BIST
four-state, reset            no control output unknown after reset                      PASS
four-state, isolated Q1      scan_out[17:16] unknown in functional mode                 FAIL
equivalence, quadrant        exit 0 in 6 s                                              PASS
equivalence, top             exit 1, netlist older than the RTL                         FAIL
===========================  =========================================================  ======

Setup at the slow corner fails on the distribution into the quadrants, between the top's channel
registers and the quadrant input registers::

  slow setup boundary in  worst slack   -0.767 ns  from u_channel_3.cfg_latency[4]$_DFF_PP0_/Q  to u_quadrant_3/quad_latency[4]$_DFF_P_/D

Four such endpoints fail, in quadrants 3 and 0. Hold fails at both corners on ``link_data`` and
``link_phase`` outputs, which lie inside the top alone. The worst paths out of the quadrants meet
setup by 0.126 ns (``mx_ready[6]``) and hold by 0.097 ns.

Scan shift fails in every quadrant chain and in the pclk chain 18 because the clock gates that
synthesis infers have SCE tied low, so in shift mode every flip-flop behind such a gate keeps its
value while GATE is low. Of the quadrant's 11,869 chain flip-flops 4,163 sit behind such gates, as do
26 of the 93 flip-flops of chain 18. The instantiated ``eoc_clock_gate`` cells take ``scan_en`` and
shift. Chains 16 and 17, which have no inferred gate, pass.

The isolated-quadrant bench fails on the netlist only on ``scan_out[17:16]``: the stitched chains end
on flip-flops without reset, whose unknown values reach the ports in functional mode. Every other
output stays known, and the bench's other checks pass. The BIST itself passes on the netlist and
finds the planted fault in SRAM 9. The testbench fails in the traffic after BIST with the hit-stamping
fault that the testbench's pending list already names.

Planted faults
--------------

=====================  ===================================================  ======================
check                  fault                                                reported
=====================  ===================================================  ======================
clk skew               a top clock leaf buffer made a ``dlygate4sd3_1``     skew 0.817 ns, FAIL
scan shift             SCD of flip-flop 1000 of chain 17 tied low           chain 17 wrong, FAIL
memory BIST            SRAM fault present from 0 ns                         STATUS 0x07, FAIL
four-state             clamp gate of ``mx_ready[4]`` made an OR             ``mx_ready`` unknown
equivalence            A1 and B1 of a quadrant ``a21oi_1`` swapped          exit 1
=====================  ===================================================  ======================

Not run
-------

The flat checks run the functional mode only. Shift-mode timing and the full testbench on the
netlists were not run. The four-state benches on the netlists run without cell delays, so a race
behind the clock tree could hide an unknown value.
