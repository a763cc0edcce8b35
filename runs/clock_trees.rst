Clock trees without fixed repeater spacing
==========================================

Both levels had passed whole sign-off on the layouts of commit 662ac11, with clock trees that
were deeper and larger than their fanout asks for. This record gives what was read on those
trees, the change of commit 0921d95 to the two clock stages, a flat hold miss that the change
brought and its cure, and the figures before and after.

What was read
-------------

**The quadrant's tree.** The tree builder's report on the quadrant (clock stage log) gave
5,777 clock buffers for 11,869 registers and clock gates, path depths of 22 to 26 and an
insertion delay of 2.82 to 2.97 ns at the slow corner. With clusters of 8 sinks, 11,869 sinks
need about 1,500 leaf buffers and four or five levels above them. The clock path of the
quadrant's worst setup path (final timing report) shows where the rest came from: from the
port to the leaf, 23 buffers and inverters, 14 of them with a fanout of 1 or 2, a repeater
about every 200 um along the way across the 3.2 mm quadrant. The stage had asked for that
spacing (``-distance_between_buffers 200``); the router's tree builder needs no buffer
distance on this kit. In the sign-off run's power report of those layouts the clock buffers
took 13.5 mW of the quadrant's 32.8 mW.

**The top.** Its center tree (4,004 registers below the center tap) had the same option and
ran 20 levels deep (698 buffers). Each tap is delayed to the quadrants' insertion delay, which
set the top's clock latency at about 4.6 ns at the slow corner.

The change
----------

- Both levels' tree builder runs without ``-distance_between_buffers``; clusters of 8 and the
  skew bound of 0.15 ns stay.
- At the top, each tap's delay chain is built of ``sg13g2_buf_2`` steps, and stops when the
  mean of the slow and fast corners' shortfall against the quadrants' registers is within half
  a step. Before, it took delay cells (``sg13g2_dlygate4sd3_1``) and then buffers, balanced at
  the slow corner alone.

The second change came from flat timing. With the first change alone, the top's taps balanced
at the slow corner left the top's registers 0.09 to 0.12 ns before the quadrants' at the fast
corner (clock stage log: center tap 1.344 ns against 1.466 ns), and flat timing at the fast
corner failed hold at the top's link outputs, whose budget counts from the mean clock arrival
over every register of both levels::

  FLAT TIMING fast FAIL: setup worst slack 1.822 ns, TNS 0.000 ns, hold worst slack -0.018 ns, TNS -0.029 ns
  link_data[54] (output)                  1.543    1.524   -0.018 (VIOLATED)

Buffer steps alone, still balanced at the slow corner, gave +0.035 ns on ``link_data[51]``; the
balance on the mean of both corners gives +0.051 ns, where the worst hold path is inside the
quadrant (a scan input of a context word register), as in the quadrant's own timing.

Figures before and after
------------------------

Flow figures of the layouts that ``make flow`` builds from commit 893ba7f (before) and from
commit 0921d95 (after), at 8 threads:

========================================  =========================  =========================
figure                                    before                     after
========================================  =========================  =========================
quadrant clock buffers, path depth        5,777, 22 to 26            3,998, 7 to 9
quadrant insertion delay (tree builder)   2.82 to 2.97 ns            1.36 to 1.52 ns
quadrant setup, hold (flow, final)        +0.559, +0.086 ns          +0.962, +0.051 ns
quadrant design area (flow, final)        1,301,008 um2              1,252,452 um2
quadrant utilization (floorplan check)    65.4% placed, 71.7% final  65.4% placed, 69.0% final
quadrant global-route overflow edges      189                        103
top center tree: buffers, path depth      698, 20                    627, 5
top tap delay chains                      13 cells                   50 buffers
top setup, hold (flow, final)             +0.359, +0.072 ns          +0.596, +0.072 ns
top center utilization (floorplan check)  62.3% placed, 64.1% final  62.1% placed, 63.5% final
top global-route overflow edges           47                         55
flat setup slow, hold fast (``func``)     +0.108, +0.072 ns          +0.596, +0.051 ns
flat setup slow, hold fast (``shift``)    +0.980, +0.072 ns          +0.651, +0.051 ns
clk skew, slow and fast (flat)            0.436, 0.177 ns            0.463, 0.217 ns
========================================  =========================  =========================

Flat setup rose most. Before, its worst endpoint was the output ``mx_ready[11]`` (+0.108 ns,
through a delay cell at the port). After, it is a register of the top's receive FIFO
(``u_frame_builder.u_receive_fifo_0.head_data[4]``, +0.596 ns, the top's own flow figure), and
the worst ``mx_ready`` output reads +0.830 ns. The quadrants' hold margin fell from +0.086 to
+0.051 ns; the flow repairs hold to 0.03 ns beyond the 50 ps uncertainty, and the new trees
simply left less surplus.

Sign-off
--------

Whole sign-off with ``--record`` on the layouts that ``make flow`` builds from commit 0921d95
at 8 threads, configuration of commit 893ba7f (extra DRC rules)::

  figures: ... cell_area_um2=1.0545e+06 wire_length_um=3.1372e+06 power_mw=29.101 period_ns=6.25 setup_slack_ns=0.9932 hold_slack_ns=0.075096 ...
  SIGNOFF PASS eoc_quadrant: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  figures: ... cell_area_um2=4.6631e+05 wire_length_um=2.1592e+06 power_mw=158.41 period_ns=6.25 setup_slack_ns=0.43086 hold_slack_ns=0.072321 ...
  SIGNOFF PASS recife_eoc: 30 passed; not applicable: frozen, rebuilt, faults, record

============================  ===========================  ==========================
sign-off figure               before (layouts of 662ac11)  after (layouts of 0921d95)
============================  ===========================  ==========================
quadrant setup, hold          +0.576, +0.099 ns            +0.993, +0.075 ns
quadrant power (typical)      32.84 mW                     29.10 mW
quadrant cell area            1.1031 mm2                   1.0545 mm2
quadrant IR drop VDD, VSS     0.048%, 0.047%               0.042%, 0.049%
top setup, hold               +0.395, +0.072 ns            +0.431, +0.072 ns
power in all (typical)        177.24 mW                    158.41 mW
top IR drop VDD, VDD_Qn, VSS  0.487%, 0.113%, 0.584%       0.472%, 0.100%, 0.523%
============================  ===========================  ==========================

In the quadrant's power report the clock buffers take 9.95 mW, against 13.5 mW before.

The top's sign-off setup (+0.431 ns) is 0.17 ns below the flow's last figure (+0.596 ns). On its
worst path (``u_frame_builder.u_receive_fifo_0.sample_data[4]`` at the west tap to ``head_data[4]``
at the center tap) the last buffer of the west tap's delay chain, an ``sg13g2_buf_2``, drives the
tap tree's root over a long wire: 202 fF, a 0.64 ns edge and 0.54 ns of delay, against about
0.10 ns for each buffer before it. A stronger last stage, or the chain placed beside the tree's
root, is the next change to the clock stage; it is not made here.

Correction: this record first said that the flow's placement estimate does not see that wire.
The flow's routed timing report does show it (0.531 ns, 192 fF), and the distance between the
flow's slack and sign-off's comes from sign-off's scaling of the extracted capacitance at the
slow corner. Run record "Tap delay chains ahead of the tap drivers" gives that diagnosis and the
change that followed.
