Own checks on the routed netlists
=================================

These checks cover what the sign-off command does not: flat timing across the hierarchy, clk skew
over the whole strip, scan shift through all 19 chains, memory BIST and the four-state benches on
the routed netlists, equivalence of each level's routed netlist with its RTL, and antennas across
the partitions' edges in the top's GDS. Each is one make
target and prints a PASS or FAIL line with its figure. ``make own-checks-bad`` plants one fault for
each check and passes only when every check reports its fault.

============================  ===================  ==================================================
check                         target               inputs
============================  ===================  ==================================================
flat timing, clk skew         ``flat-timing``      both routed netlists, each level's SPEF (quadrant SPEF
                                                   on ``u_quadrant_0`` to ``u_quadrant_3``), the top's
                                                   functional and shift SDC, slow and fast kit
                                                   Liberty, propagated clocks, one session a corner
                                                   and mode (skew in ``func`` only)
scan shift                    ``scan-shift``       both netlists, cells from the kit's Liberty, chain
                                                   lengths from each level's ``scan_chains.tsv``
memory BIST                   ``netlist-bist``     both netlists, the testbench's ``+test=bist`` run
four-state benches            ``netlist-xprop``    both netlists, the kit's cell models, ``-nospecify``
equivalence                   ``equivalence``      routed netlist of each level against its RTL, the top
                                                   with ``eoc_quadrant`` as a black box
antennas, strict              ``antenna-strict``   the top's merged GDS, flat with the four quadrants;
                                                   a copy of the kit's antenna deck made at run time
                                                   (outside CI, 20 minutes on 4 threads)
============================  ===================  ==================================================

The flat session narrows the top's SRAM query, which with ``-hierarchical`` would also find the
sixteen quadrant SRAMs, to the top's own level, and sets the quadrant's SRAM read multicycle again on
each instance. Skew is the spread of the clk arrival at every rising-edge register of the top and the
four quadrants, midway between early and late arrival so that the 5% derates do not widen it. The
testbench and the shift bench run two-state, as sign-off runs the testbench, with cell models written
from the kit's Liberty and a hand-written model of ``sg13g2_slgcp_1``, which those leave out.

Results
-------

The first run took the netlists built before the RTL changes to the crossing counter, the clamp
enables and the link input. The second took the flow's rerun on the changed RTL, in which only the
top was laid out again (the quadrant's synthesized netlist did not change). In the flat session the
clock-arrival helper of the constraints averages over the quadrant registers too, so the port delays
differ slightly from the top's own session.

=========================  ==========================================  ==========================================
check                      before the RTL changes                      after
=========================  ==========================================  ==========================================
setup, slow                -0.767 ns, TNS -2.147 ns, FAIL              0.108 ns, PASS
hold, slow                 -0.096 ns, TNS -0.620 ns, FAIL              0.074 ns, PASS
setup, fast                2.108 ns, PASS                              1.956 ns, PASS
hold, fast                 -0.127 ns, FAIL                             -0.062 ns, TNS -1.068 ns, FAIL
clk skew, slow             0.366 ns over 51,411 registers, PASS        0.382 ns over 51,660 registers, PASS
clk skew, fast             0.164 ns, PASS                              0.154 ns, PASS
scan shift                 chains 16 and 17 of 19 shift, FAIL          chains 16 and 17 of 19 shift, FAIL
memory BIST                BIST passes, bench fails after it, FAIL     BENCH PASS
four-state, reset          PASS                                        PASS
four-state, isolated Q1    ``scan_out[17:16]`` unknown, FAIL           ``scan_out[15:8,3:0]`` unknown, FAIL
equivalence, quadrant      exit 0 in 6 s, PASS                         exit 0 in 7 s, PASS
equivalence, top           exit 1, netlist older than the RTL, FAIL    exit 0 in 4 s, PASS
=========================  ==========================================  ==========================================

Before the change, setup at the slow corner failed on the distribution into the quadrants::

  slow setup boundary in  worst slack   -0.767 ns  from u_channel_3.cfg_latency[4]$_DFF_PP0_/Q  to u_quadrant_3/quad_latency[4]$_DFF_P_/D

After it the same path is the worst across the boundary and meets::

  slow setup boundary in  worst slack    0.147 ns  from u_channel_3.bx_count[4]$_DFF_PP0_/Q  to u_quadrant_3/quad_crossing[4]$_DFF_P_/D
  fast hold  boundary in  worst slack    0.084 ns  from mx_data[416]  to u_quadrant_3/g_region[2].u_region.u_writer.pend_word[0]$_DFFE_PP_/D

Hold at the fast corner still fails on the top's own link outputs (``link_phase`` -0.062 ns,
``link_data[50]`` -0.055 ns), which do not cross the boundary. The clk arrival spans 3.990 to
4.372 ns at the slow corner, earliest in quadrant 0's buffer controller and latest in a context of
quadrant 2.

Scan shift fails in every quadrant chain and in the pclk chain 18 because the clock gates that
synthesis infers have SCE tied low, so in shift mode every flip-flop behind such a gate keeps its
value while GATE is low. Of the quadrant's 11,869 chain flip-flops 4,163 sit behind such gates, as do
19 of the 93 flip-flops of chain 18. The instantiated ``eoc_clock_gate`` cells take ``scan_en`` and
shift. Chains 16 and 17 (2,087 flip-flops each), which have no inferred gate, pass.

The isolated-quadrant bench fails on the netlists only on ``scan_out``: the stitched chains end on
flip-flops without reset, whose unknown values reach the ports in functional mode through the open
clamps of quadrants 0, 2 and 3. Every other output stays known. The BIST passes on the netlists in
39.6 us and finds the planted fault in SRAM 9.

Planted faults
--------------

Reported by ``make own-checks-bad`` on the layouts that ``make flow`` builds from commit 893ba7f
(the clock skew figure was 0.896 ns on earlier layouts):

=====================  ===================================================  ======================
check                  fault                                                reported
=====================  ===================================================  ======================
clk skew               a top clock leaf buffer made a ``dlygate4sd3_1``     skew 0.864 ns, FAIL
flat timing, shift     the same netlist, shift constraints, fast corner     hold -0.108 ns, FAIL
scan shift             SCD of flip-flop 1000 of chain 17 tied low           chain 17 wrong, FAIL
memory BIST            SRAM fault present from 0 ns                         STATUS 0x07, FAIL
four-state             clamp gate of ``mx_ready[4]`` made an OR             ``mx_ready`` unknown
equivalence            A1 and B1 of a quadrant ``a21oi_1`` swapped          exit 1
antennas, strict       a 99 um2 Metal1 strip on an ``inv_1`` input          14 markers, FAIL
=====================  ===================================================  ======================

Not run
-------

The flat checks run the functional mode only. Shift-mode timing and the full testbench on the
netlists were not run. The four-state benches on the netlists run without cell delays, so a race
behind the clock tree could hide an unknown value.

Run on the final layouts
------------------------

After the scan fixes (every clock gate's test enable on scan_en, scan outputs held low outside
scan mode) and the flow's electrical and hold repairs, ``make own-checks`` passed every check on
commit d9dfa2e's layouts (both levels rebuilt by ``make flow``)::

  FLAT TIMING slow PASS: setup worst slack 0.185 ns, TNS 0.000 ns, hold worst slack 0.232 ns, TNS 0.000 ns
  CLK SKEW slow PASS: 0.483 ns across 51660 registers, limit 0.7 ns
  FLAT TIMING fast PASS: setup worst slack 1.868 ns, TNS 0.000 ns, hold worst slack 0.063 ns, TNS 0.000 ns
  CLK SKEW fast PASS: 0.191 ns across 51660 registers, limit 0.7 ns
  SCAN PASS: 19 chains shift their length, 3031 edges at 50 ns
  NETLIST BIST PASS: BENCH PASS
  XPROP PASS: 12 frames without quadrant 1, no unknown output
  XPROP PASS: no control output unknown after reset
  EQUIVALENCE eoc_quadrant PASS: exit 0 after 7 s
  EQUIVALENCE recife_eoc PASS: exit 0 after 4 s

Not run: timing in shift mode across the hierarchy, and the full testbench on the netlists (the
sign-off command's gatesim runs it).

Run on the layouts of commit 2763718
------------------------------------

With 4 um interface pins on the quadrant and hold repaired to its margin in the ECO stage,
``make own-checks`` passed every check on the layouts that ``make flow`` built from commit 2763718
(the layouts that the third and fourth whole sign-off runs judged)::

  FLAT TIMING slow PASS: setup worst slack 0.413 ns, TNS 0.000 ns, hold worst slack 0.198 ns, TNS 0.000 ns
  CLK SKEW slow PASS: 0.458 ns across 51660 registers, limit 0.7 ns
  FLAT TIMING fast PASS: setup worst slack 1.868 ns, TNS 0.000 ns, hold worst slack 0.051 ns, TNS 0.000 ns
  CLK SKEW fast PASS: 0.187 ns across 51660 registers, limit 0.7 ns
  SCAN PASS: 19 chains shift their length, 3031 edges at 50 ns
  NETLIST BIST PASS: BENCH PASS
  XPROP PASS: 12 frames without quadrant 1, no unknown output
  XPROP PASS: no control output unknown after reset
  EQUIVALENCE eoc_quadrant PASS: exit 0 after 8 s
  EQUIVALENCE recife_eoc PASS: exit 0 after 8 s

Not run, as before: timing in shift mode across the hierarchy.

Run on the layouts of commit 662ac11
------------------------------------

The flat check gained the shift mode (commit 213081a). On the layouts of 2763718 it failed::

  FLAT TIMING shift slow PASS: setup worst slack 1.679 ns, TNS 0.000 ns, hold worst slack 0.198 ns, TNS 0.000 ns
  FLAT TIMING shift fast FAIL: setup worst slack 4.356 ns, TNS 0.000 ns, hold worst slack -0.016 ns, TNS -0.019 ns

on the top's ``scan_out[16]`` and ``scan_out[17]`` (see the run record "Transitions, the flow's extraction and shift timing across the hierarchy"). On the layouts
that ``make flow`` builds from commit 662ac11, ``make own-checks`` passed every check::

  FLAT TIMING slow PASS: setup worst slack 0.108 ns, TNS 0.000 ns, hold worst slack 0.069 ns, TNS 0.000 ns
  CLK SKEW slow PASS: 0.436 ns across 51660 registers, limit 0.7 ns
  FLAT TIMING shift slow PASS: setup worst slack 0.980 ns, TNS 0.000 ns, hold worst slack 0.069 ns, TNS 0.000 ns
  FLAT TIMING fast PASS: setup worst slack 1.931 ns, TNS 0.000 ns, hold worst slack 0.072 ns, TNS 0.000 ns
  CLK SKEW fast PASS: 0.177 ns across 51660 registers, limit 0.7 ns
  FLAT TIMING shift fast PASS: setup worst slack 4.040 ns, TNS 0.000 ns, hold worst slack 0.072 ns, TNS 0.000 ns
  SCAN PASS: 19 chains shift their length, 3031 edges at 50 ns
  NETLIST BIST PASS: BENCH PASS
  XPROP PASS: 12 frames without quadrant 1, no unknown output
  XPROP PASS: no control output unknown after reset
  EQUIVALENCE eoc_quadrant PASS: exit 0 after 7 s
  EQUIVALENCE recife_eoc PASS: exit 0 after 2 s

``make own-checks-bad`` reported each of its six planted faults. Not run: the full testbench on the
netlists outside sign-off (its gatesim check runs it), and the four-state benches with cell delays.

Antennas across the partitions' edges
-------------------------------------

Sign-off's antenna check reads the router's view of each level. At the top that view holds the
quadrant's abstract, which carries no antenna values, so a net from a top driver into a quadrant
gate, or from a quadrant driver into a top gate, is judged without the far side's gate or
diffusion. The kit's KLayout antenna deck reads the flat GDS, but counts a diffusion on a gate's
net even where only a metal above the checked layer joins it. ``make antenna-strict`` runs a copy
of that deck, made at run time outside the repository, in which each layer's ratio counts a
diffusion only once the layers up to it join it, on the top's merged GDS with the four quadrants
flat. The flow puts an antenna diode beside each quadrant input and each top gate that a quadrant
drives.

On the layouts that ``make flow`` builds from commit 893ba7f (the same layouts as 662ac11), in
20 minutes on 4 threads::

  ANTENNA STRICT PASS: 0 markers in 31 rule categories

Its planted fault is a GDS that ``scripts/antenna_bad.py`` writes: one ``sg13g2_inv_1`` from the
kit's cell GDS with a 300 um by 0.33 um Metal1 strip on its input and no diode. The same target
reports ``ANTENNA STRICT FAIL: 14 markers`` on it (``Ant.b`` on Metal1 to TopMetal2, for the n and
p gate), and ``make own-checks-bad`` expects that failure.

Run on this machine, layouts of commit 893ba7f
----------------------------------------------

The layouts that ``make flow`` built again on a new machine from commit 893ba7f have the same cell
counts, slack and pictures as before. ``make own-checks`` passed every check with the same figures
as on the layouts of 662ac11 above (equivalence of the quadrant exit 0 after 9 s), and the strict
antenna check as given in the section above.

Run on the layouts of commit 0921d95
------------------------------------

With the clock trees of commit 0921d95 (run record "Clock trees without fixed repeater
spacing"), ``make own-checks`` passed every check on the layouts that ``make flow`` builds from
that commit at 8 threads::

  FLAT TIMING slow PASS: setup worst slack 0.596 ns, TNS 0.000 ns, hold worst slack 0.203 ns, TNS 0.000 ns
  CLK SKEW slow PASS: 0.463 ns across 51660 registers, limit 0.7 ns
  FLAT TIMING shift slow PASS: setup worst slack 0.651 ns, TNS 0.000 ns, hold worst slack 0.203 ns, TNS 0.000 ns
  FLAT TIMING fast PASS: setup worst slack 1.988 ns, TNS 0.000 ns, hold worst slack 0.051 ns, TNS 0.000 ns
  CLK SKEW fast PASS: 0.217 ns across 51660 registers, limit 0.7 ns
  FLAT TIMING shift fast PASS: setup worst slack 3.869 ns, TNS 0.000 ns, hold worst slack 0.051 ns, TNS 0.000 ns
  SCAN PASS: 19 chains shift their length, 3031 edges at 50 ns
  NETLIST BIST PASS: BENCH PASS
  XPROP PASS: 12 frames without quadrant 1, no unknown output
  XPROP PASS: no control output unknown after reset
  EQUIVALENCE eoc_quadrant PASS: exit 0 after 9 s
  EQUIVALENCE recife_eoc PASS: exit 0 after 4 s
  ANTENNA STRICT PASS: 0 markers in 31 rule categories

Before the second part of that commit (the top's taps balanced on both corners), flat hold at
the fast corner failed by 0.018 ns at the link outputs; the run record on the clock trees gives
the figures. ``make own-checks-bad`` reported each of its seven planted faults on these layouts
(clock skew 1.012 ns with the planted delay cell; shift hold -0.108 ns).

Run on the layouts of commit 7bf8ff4
------------------------------------

With the top taps' delay chains ahead of the tap drivers (run record "Tap delay chains ahead of
the tap drivers"), ``make own-checks`` passed every check on the layouts that ``make flow``
builds from that commit at 8 threads; the quadrant's layout is the same as that of 0921d95::

  FLAT TIMING slow PASS: setup worst slack 0.708 ns, TNS 0.000 ns, hold worst slack 0.203 ns, TNS 0.000 ns
  CLK SKEW slow PASS: 0.430 ns across 51660 registers, limit 0.7 ns
  FLAT TIMING shift slow PASS: setup worst slack 0.585 ns, TNS 0.000 ns, hold worst slack 0.203 ns, TNS 0.000 ns
  FLAT TIMING fast PASS: setup worst slack 1.968 ns, TNS 0.000 ns, hold worst slack 0.051 ns, TNS 0.000 ns
  CLK SKEW fast PASS: 0.144 ns across 51660 registers, limit 0.7 ns
  FLAT TIMING shift fast PASS: setup worst slack 3.869 ns, TNS 0.000 ns, hold worst slack 0.051 ns, TNS 0.000 ns
  SCAN PASS: 19 chains shift their length, 3031 edges at 50 ns
  NETLIST BIST PASS: BENCH PASS
  XPROP PASS: 12 frames without quadrant 1, no unknown output
  XPROP PASS: no control output unknown after reset
  EQUIVALENCE eoc_quadrant PASS: exit 0 after 12 s
  EQUIVALENCE recife_eoc PASS: exit 0 after 7 s
  ANTENNA STRICT PASS: 0 markers in 31 rule categories

``make own-checks-bad`` reported each of its seven planted faults on these layouts (clock skew
1.031 ns with the planted delay cells; shift hold -0.134 ns), each ``BAD INPUT ...: fails as it
must``.

Run on the layouts of release 1.4
---------------------------------

On the layouts that ``make flow`` builds for release 1.4 (run record "Release 1.4: mended
defects of release 1.3 and new layouts"), the netlist BIST check first failed from its random
start::

  ERROR at 3483000 ps, cycle 557 (t -1): after bring-up: APPLIED reads 01f00410, expected 00f00410
  ERROR at 3833000 ps, cycle 613 (t 55): STATUS 00000005 before BIST
  NETLIST BIST FAIL: BENCH FAIL: 3 errors, 4 of 4 BIST_PASS reads, 3 error lines

Other starts gave ``link_valid`` high before any trigger. Synthesis gates the clocks of the
register block's pclk registers (as in release 1.3, now with ``BIST_CTRL`` and ``LINK_TEST``
among them), and the gates are shut while the pclk domain is in reset. The cell models written
from the kit's Liberty take a clear only on its edge, and the reset synchronizer's output was
low from time 0, so those registers kept their random start (``link_test_reg`` and
``bist_run_reg`` at 1) and the settings transfer carried them to the clk side. The RTL passed
from sixteen random starts. The models now also apply each clear or set once at 1 ps
(``scripts/level_clear.py``), as the Liberty's level does, and the check passes from the
default start and from five starts that had failed. The integration notes say what a chip-level
gate simulation needs for it.

``make own-checks`` then gave::

  FLAT TIMING slow PASS: setup worst slack 0.023 ns, TNS 0.000 ns, hold worst slack 0.199 ns, TNS 0.000 ns
  CLK SKEW slow PASS: 0.488 ns across 51710 registers, limit 0.7 ns
  FLAT TIMING shift slow PASS: setup worst slack 0.579 ns, TNS 0.000 ns, hold worst slack 0.199 ns, TNS 0.000 ns
  FLAT TIMING fast PASS: setup worst slack 1.904 ns, TNS 0.000 ns, hold worst slack 0.044 ns, TNS 0.000 ns
  CLK SKEW fast PASS: 0.175 ns across 51710 registers, limit 0.7 ns
  FLAT TIMING shift fast PASS: setup worst slack 4.154 ns, TNS 0.000 ns, hold worst slack 0.044 ns, TNS 0.000 ns
  SCAN PASS: 19 chains shift their length, 3033 edges at 50 ns
  NETLIST BIST PASS: BENCH PASS, 4 BIST_PASS reads, 152 s
  XPROP PASS: 12 frames without quadrant 0, no unknown output
  XPROP PASS: 12 frames without quadrant 1, no unknown output
  XPROP PASS: 12 frames without quadrant 2, no unknown output
  XPROP PASS: 12 frames without quadrant 3, no unknown output
  XPROP PASS: no control output unknown after reset
  EQUIVALENCE eoc_quadrant PASS: exit 0 after 18 s
  EQUIVALENCE recife_eoc PASS: exit 0 after 11 s
  ANTENNA STRICT PASS: 0 markers in 31 rule categories
  UPF ISOLATION PASS

The flat setup of +0.023 ns is on ``mx_ready[11]``. The new check ``upf-isolation`` reads the UPF
in tclsh, the clamp's RTL and the routed netlist: the isolation signal must be the net on the
clamp gates' enable pin, its sense must suit an AND clamp with clamp value 0, and each of the 46
gates of each clamp must compute NOT isolated OR ``scan_mode`` from the clamp's own register,
through the kit's cell functions. On release 1.3's UPF it fails with 8 problems (the signal
``isolation[q]`` and the sense high for each quadrant), which ``make own-checks-bad`` plants
by sed.

``make own-checks-bad`` reported each of its ten planted faults on these layouts, each with
``BAD INPUT ...: fails as it must`` (clock skew 1.396 ns with the planted delay cells, shift
hold -0.263 ns, chain 17 cut, SRAM 9's stuck bit with the level-clear models, both clamps,
the swapped pins, 14 antenna markers, 8 UPF problems, the missing correlation report).
