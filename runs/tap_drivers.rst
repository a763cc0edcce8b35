Tap delay chains ahead of the tap drivers
=========================================

The top's clock stage delays each tap of the ``clk`` trunk (center, west, east) by a chain of
``sg13g2_buf_2`` steps, so that the top's registers see the edge with the quadrants' registers
(run record "Clock trees without fixed repeater spacing"). This record gives what the whole
sign-off of the layouts of commit 0921d95 showed on those chains, the change of commit 7bf8ff4,
and what the remaining distance between the flow's slack and sign-off's comes from.

What was read
-------------

In the sign-off timing report of the layouts of commit 0921d95 (``func``, slow corner, setup),
the worst path launched at a register of the west tap and was captured at the center tap::

  u_frame_builder.u_receive_fifo_0.sample_data[4] -> u_frame_builder.u_receive_fifo_0.head_data[4]
       3  201.8105    0.6418    0.5422    3.0129 ^ clk_delay_328304/X (sg13g2_buf_2)
       6  184.8510    0.1151    0.3735    3.3863 ^ clkbuf_1_0__f_clk_tap_west_clk/X (sg13g2_buf_16)
                                          0.4309   slack (MET)

The chain was built by inserting each step after the tap's driver, so its last step, an
``sg13g2_buf_2``, drove the roots of the tap's tree: three buffers at x 4,867, 5,462 and
6,005 um, 1.1 mm apart. It took 0.54 ns with a 0.64 ns edge, against about 0.10 ns for every
step before it. The center tap's last step drove its tree's root 400 um away with a 0.23 ns
edge. The run record on the clock trees said that the flow's estimate did not see that wire;
that was wrong: the flow's routed timing report showed the same stage (0.531 ns, 192 fF), and
the distance between the flow's and sign-off's slack has another cause, given below.

The change
----------

Each step is now inserted ahead of the tap's own ``sg13g2_buf_8`` (``insert_buffer
-load_pins`` on its input), which stays the last stage and drives the tree's roots. The
balance rule is unchanged: steps are added until the mean of the slow and fast corners'
shortfall against the quadrants' registers is within half a step. The chains now hold 58
steps in all (50 before), since the stronger last stage arrives earlier.

Figures before and after
------------------------

Layouts that ``make flow`` builds from commit 0921d95 (before) and 7bf8ff4 (after) at 8 threads.
The quadrant is the same layout bit for bit; only the top changed.

==========================================  ===========================  ===========================
figure                                      before                       after
==========================================  ===========================  ===========================
top setup, hold (flow, final)               +0.596, +0.072 ns            +0.740, +0.034 ns
top global-route overflow edges             55                           61 (54 before repair)
top center utilization (floorplan check)    62.1% placed, 63.5% final    62.1% placed, 63.5% final
flat setup slow, hold fast (``func``)       +0.596, +0.051 ns            +0.708, +0.051 ns
flat setup slow, hold fast (``shift``)      +0.651, +0.051 ns            +0.585, +0.051 ns
clk skew, slow and fast (flat)              0.463, 0.217 ns              0.430, 0.144 ns
sign-off setup ``func``, ``shift`` (slow)   +0.431, +0.449 ns            +0.515, +0.443 ns
sign-off hold (fast)                        +0.072 ns                    +0.072 ns
==========================================  ===========================  ===========================

The flow's hold figure of +0.034 ns is a scan input (``u_link_assigner.u_collar_3.pattern_stage_2[0]``,
pin SCD), which the flow's constraints leave free and repair to 0.03 ns beyond the 50 ps
uncertainty; sign-off's shift mode reads +0.072 ns at its worst hold endpoint. The worst
``shift`` setup path, in the flow's flat check and in sign-off alike, runs from ``rst_n``
through the reset bypass multiplexer to a register's reset pin under the 6.25 ns bound of the
shift constraints; it has no clock on either end, and its buffering came out differently in the
new run.

Flow against sign-off
---------------------

The worst ``func`` path at sign-off is now ``u_quadrant_3/out_valid`` to
``u_frame_builder.u_receive_fifo_3.out_ready``: +0.515 ns at sign-off and +0.815 ns in the
flow's final report. Stage by stage the 0.30 ns lie in the long wires. The launch reaches
quadrant 3's clock pin at 1.931 ns in sign-off against 1.800 ns in the flow (14 trunk
repeaters, each about 0.01 ns slower), the data take 3.938 ns from the quadrant's pin against
3.684 ns (one net of 237.6 fF against 213 fF, 0.79 against 0.72 ns), and the capture arrives
0.108 ns later. Sign-off's note on its corners gives the cause: the kit's extraction rules are
nominal, and sign-off takes max and min RC as their capacitance times 1.12 and 0.88. The flow
extracts with the nominal rules, so it reads long wires about 12% lighter at the slow corner.
The quadrant, with short wires, is within 0.03 ns (flow +0.962, sign-off +0.993 ns).

That reading was tried and not kept. In two trial builds from commit 836f50a, outside the
repository, a script multiplied every capacitance of the extracted SPEF (ground and coupling,
and each net's total) by 1.12 for the slow corner and 0.88 for the fast one:

- in the hand-off views alone (timing views and SPEF of each corner), the quadrant's layout
  unchanged: the top's flow read +0.581 / +0.065 ns and sign-off's timing checks on it
  +0.412 / +0.067 ns;
- in the views and in every extraction of the flow at both levels: the quadrant's flow read
  +0.774 ns, 0.22 ns below the +0.993 ns that sign-off reads on the nominal layout, and the top's
  sign-off timing checks read +0.187 ns, through a quadrant input that the scaled slow view
  constrains harder, and failed ``electrical`` (the ``pclk`` port with a fanout of 12).

Scaled so, the flow reads the quadrant well below its sign-off, whose own slow corner agrees
with the nominal extraction within 0.03 ns; sign-off's corner rule is therefore not the plain
scaling of the SPEF that the trials applied, and the flow, the views and the flat check keep the
nominal extraction. At the top, the flow's slack stays about 0.3 ns above sign-off's, and a
change is judged by sign-off's timing checks (``signoff run --only`` on the saved layout), as
for every run in this record.

Sign-off
--------

Whole sign-off of the top with ``--record`` on the layouts of commit 7bf8ff4 (the quadrant's
from its passing run on the same layout)::

  PASS  drc          3 of 3 items passed, 2694 s
  figures: ... cell_area_um2=4.6403e+05 wire_length_um=2.1562e+06 power_mw=158.43 period_ns=6.25 setup_slack_ns=0.44311 hold_slack_ns=0.072316 ...
  SIGNOFF PASS recife_eoc: 30 passed; not applicable: frozen, rebuilt, faults, record

Against the run on the layouts of commit 0921d95: setup +0.443 ns (+0.431), hold +0.072 ns
(+0.072), power in all 158.43 mW (158.41), cell area 0.4640 mm2 (0.4663), IR drop VDD 0.454%
(0.472%), VDD_Qn 0.100% (0.100%), VSS 0.518% (0.523%). Mutants, coverage and the bench are
unchanged; the quadrant's figures stand as recorded, on the same layout.

The project's own checks (``make own-checks``) passed on the same layouts::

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
