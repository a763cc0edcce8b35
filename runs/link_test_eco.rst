Link test ECO
=============

Release 1.2 adds the link test (``LINK_TEST`` at 0x1C, PRBS-7 on every enabled link) to the
signed-off top of release 1.1 as a functional ECO. The plan is the Recife-EOC Specification,
Link test and Link test ECO: the RTL and testbench changes are patches in ``eco/``, the
patched RTL is synthesized only as the reference of the equivalence checks, and
``flow/recife_eoc/link_test.tcl`` writes the change into ``build/recife_eoc/11_eco.odb`` cell by
cell. The quadrant is not touched. The figures below come from the ECO of commit 57782d2
(the pattern clock's leaf buffer in) and its ``--record`` sign-off with the kit's extra DRC
rules; "before" is release 1.1 (commit a8c28f5).

Release 1.1 is rebuilt first
----------------------------

``make flow`` with the ECO's commits in place rebuilds the release 1.1 databases and views
bit for bit, because no input of the base stages changed. A CI run on a fresh clone of commit
20999c9, with an empty build folder, built both levels from RTL, and their GDS kept the md5
sums of release 1.1 (quadrant ``15ed1b439f1f86e00ee174a14354f5a3``, top
``6c6b9775bc0c180fe322288cf1fa7ec7``); that run ended with exit 0.

What the script writes
----------------------

161 cells, then repair buffers: 197 cells added, 3 sized up in place, none moved or
removed, 475 nets routed again (sign-off ``frozen``, whose keep list holds ports, pins, pin
order, outline and placement and passes). The parts are listed in the specification. Four
points decided the design of the script.

* The stop was the buffer tree of ``bist_run``, and synthesis had merged it into about 80
  gates. The script hangs the whole tree on a new register ``traffic_stop`` and moves back
  to ``bist_run`` every load whose logic reaches only the BIST engine, the status word or a
  scan input: seven pins and one gate that served both, which is copied. A first version
  with an OR after the two registers cost 0.48 ns on the stop's paths (lower half of link
  0, slack -0.173 ns in the flow), hence the register in the RTL patch.
* The rows beside the link words of links 0 and 1 are 96 to 100% full, and no start cell
  may move. The legalizer first put the new cells up to 746 um away and the link word
  inputs failed by 0.82 ns. The script now finds each cell's place itself, from the rows and
  the cells and blockages on them, the link word ORs first; a 2.4 um OR replaced the 4.8 um
  mux. The ORs of links 0 and 1 stand about 150 um from their registers, at most 240 um.
* A first repair sized 11 cells of release 1.1 and inserted buffers on its nets, and one of
  them took 0.48 ns from a link FIFO input. Every start cell and every untouched net is now
  kept from the repairs; only a hold endpoint that the change made fail gets a hold buffer
  on its input net.
* The new gates first hung on the link word gate's delay buffer, 630 um away, which made the
  flat clk skew 0.804 ns (design review case 22); they now borrow the chains of the nearest
  gates. The first ``--record`` run then failed ``clocks``: the pattern gate drove its seven
  registers with a 182 ps transition against 150 ps. A leaf buffer after it, as the tree's
  gates have, gives 78.7 ps.

The flat setup slack of release 1.1
-----------------------------------

Flat timing read +0.002 ns on receive FIFO 3 (``sample_data[16]`` to ``head_data[16]``), where
the top's sign-off read +0.224 ns. On the 20 worst flat endpoints the difference lies in the
inputs, not in cells or wires. The flat check reads the kit's Liberty (revision 0.1.4), whose
input pins have a range of capacitance that the timer takes at its worst, and the SPEF views,
which are the router's extraction; sign-off reads its own copy of the Liberty (0.1.3, nominal
pin capacitance) and extracts the layout itself. With one session's files swapped for the
other's, each reads the other's slack: about 0.128 ns comes from the Liberty and 0.095 ns from
the extraction, and derates, propagated clocks, SPEF names, input slew and the quadrant's
view were checked and do not differ. The comment in ``flow/views.tcl`` that calls the views
sign-off's extraction is therefore wrong; the script is a base flow script and stays as it is.

The 20 worst flat setup endpoints at the slow corner, beside the top's sign-off on the same
endpoints (the worst path to each, times in ns at the register pins, capture times with the
period; the sign-off figures reproduce to 0.001 ns in a replay of its session). In rows 7 and
11 sign-off ends or starts the path at a quadrant pin, so its clock and data figures there
hold the quadrant view's arcs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 10 14 14 14

   * - #
     - endpoint (FIFO n is ``u_frame_builder.u_receive_fifo_n``)
     - flat slack
     - sign-off slack
     - launch clock, flat / sign-off
     - capture clock, flat / sign-off
     - data arrival, flat / sign-off
   * - 1
     - FIFO 3 ``head_data[16]``
     - 0.002
     - 0.225
     - 4.022 / 3.948
     - 10.012 / 10.015
     - 9.509 / 9.283
   * - 2
     - FIFO 0 ``head_start``
     - 0.041
     - 0.236
     - 4.107 / 4.035
     - 9.989 / 9.990
     - 9.437 / 9.238
   * - 3
     - FIFO 0 ``head_data[27]``
     - 0.054
     - 0.233
     - 4.110 / 4.037
     - 9.998 / 9.999
     - 9.440 / 9.256
   * - 4
     - FIFO 0 ``head_data[28]``
     - 0.054
     - 0.241
     - 4.107 / 4.034
     - 9.990 / 9.990
     - 9.428 / 9.237
   * - 5
     - FIFO 0 ``head_data[17]``
     - 0.059
     - 0.257
     - 4.110 / 4.037
     - 9.993 / 9.995
     - 9.420 / 9.218
   * - 6
     - FIFO 3 ``head_data[12]``
     - 0.061
     - 0.268
     - 4.022 / 3.947
     - 10.011 / 10.013
     - 9.441 / 9.232
   * - 7
     - ``u_quadrant_3/quad_bist_addr[6]``
     - 0.075
     - 0.233
     - 4.030 / 3.934
     - 9.663 / 8.012
     - 9.118 / 8.115
   * - 8
     - ``u_mbist.pass_sample[13]``
     - 0.094
     - 0.224
     - 3.921 / 3.826
     - 9.908 / 9.911
     - 9.267 / 9.136
   * - 9
     - FIFO 3 ``head_data[28]``
     - 0.097
     - 0.279
     - 4.026 / 3.951
     - 10.007 / 10.009
     - 9.408 / 9.225
   * - 10
     - FIFO 3 ``head_data[14]``
     - 0.123
     - 0.322
     - 4.026 / 3.951
     - 9.997 / 9.999
     - 9.358 / 9.155
   * - 11
     - FIFO 0 ``out_ready``
     - 0.148
     - 0.231
     - 3.844 / 1.945
     - 9.949 / 9.948
     - 9.265 / 9.166
   * - 12
     - FIFO 3 ``head_data[23]``
     - 0.165
     - 0.348
     - 4.016 / 3.942
     - 10.011 / 10.013
     - 9.333 / 9.148
   * - 13
     - FIFO 3 ``head_data[31]``
     - 0.180
     - 0.369
     - 4.016 / 3.942
     - 10.008 / 10.010
     - 9.321 / 9.130
   * - 14
     - FIFO 0 ``head_data[12]``
     - 0.181
     - 0.370
     - 4.106 / 4.034
     - 9.999 / 9.999
     - 9.313 / 9.120
   * - 15
     - FIFO 0 ``head_data[14]``
     - 0.193
     - 0.355
     - 4.110 / 4.038
     - 9.993 / 9.994
     - 9.286 / 9.121
   * - 16
     - FIFO 3 ``head_data[18]``
     - 0.201
     - 0.433
     - 4.021 / 3.946
     - 10.008 / 10.010
     - 9.303 / 9.069
   * - 17
     - ``u_frame_builder.word_data[9]``
     - 0.209
     - 0.510
     - 4.226 / 4.131
     - 9.883 / 9.885
     - 9.185 / 8.882
   * - 18
     - FIFO 3 ``head_data[0]``
     - 0.212
     - 0.430
     - 4.026 / 3.951
     - 10.008 / 10.010
     - 9.295 / 9.075
   * - 19
     - FIFO 0 ``head_data[4]``
     - 0.221
     - 0.366
     - 4.104 / 4.032
     - 9.990 / 9.990
     - 9.256 / 9.105
   * - 20
     - ``u_link_assigner.u_collar_1`` SRAM ``A_DIN[24]``
     - 0.233
     - 0.415
     - 4.139 / 4.058
     - 9.998 / 10.002
     - 10.267 / 10.081

The flat check is the stricter of the two, so the ECO gives it margin where its path lies in
the top's cells: the three drivers of the path's long wires are sized up in place, which
also pays for the new wires along the bottom strip, which slow the clock trunk beside them by
about 0.05 ns.

Before and after
----------------

==================================  ==============================  ==============================
figure                              release 1.1                     link test ECO
==================================  ==============================  ==============================
top setup, ``func`` (sign-off)      +0.224 ns                       +0.231 ns
top setup, ``shift``                +1.682 ns                       +1.678 ns
top hold (fast)                     +0.058 ns                       +0.071 ns
flat setup / hold, ``func``         +0.002 / +0.013 ns              +0.043 / +0.013 ns
flat setup / hold, ``shift``        +1.556 / +0.013 ns              +1.553 / +0.013 ns
clk skew, slow / fast               0.552 / 0.226 ns                0.582 / 0.300 ns
power, block at the workload        95.42 mW                        95.59 mW
IR at 1.25 times, VDD / VSS         0.28% / 0.42%                   0.28% / 0.42%
top cells placed, utilization       29,097, 88.9%                   29,294, 88.9%
fresh global route                  no overflowing edge             no overflowing edge
router DRC, antennas                0, 0                            0, 0
kit DRC with extra rules, LVS       pass                            pass
scan chains 16 / 17 / 18            2,087 / 2,087 / 93              2,087 / 2,097 / 95
==================================  ==============================  ==============================

The global route figure of release 1.1, 126 edges over their derated capacity, is that of
its global route stage, before the repairs and the detailed route. A fresh global route of
the routed top with the same settings (``flow/recife_eoc/overflow.tcl``) finds no edge over
capacity on release 1.1 and none on the ECO. The ECO's incremental session left 37 edges over
the adjusted capacity, all with free tracks, along the gap between the link FIFO SRAM
columns, which the 16 pattern wires cross; the detailed route is clean.

Equivalence with the patched RTL is proved by sign-off (``equiv``, ``rtl``) and by the
equivalence checker in 8 s. The bench's 12 runs pass on the patched RTL and on the ECO'd
netlist (``gatesim``), coverage is 98.52% of lines and 95.97% of branches, and the mutants are
28 of 30 and 17 of 20 in control logic; the clk-side ``QUAD_RESET[0]`` stuck at 0 (mutant 25
at release 1.1) is caught by the restart part of isolate_queued. The own checks pass: flat
timing as above, scan through 19 chains at their new lengths, memory BIST on the netlists,
the five four-state runs on the ECO'd netlist, strict antennas (0 markers).

Sign-off
--------

``signoff run signoff/recife_eoc_eco.toml -j 8 --record`` on the build of 57782d2, with the
kit's extra DRC rules, excerpt::

  PASS  equiv        6 of 6 items passed, 92 s
  PASS  bench        16 of 16 items passed, 117 s
  PASS  slack        45 of 45 items passed, 132 s
  PASS  frozen       5 of 5 items passed, 134 s
  PASS  rtl          6 of 6 items passed, 252 s
  PASS  clocks       16 of 16 items passed, 267 s
  PASS  gatesim      24 of 24 items passed, 311 s
  PASS  power        4 of 4 items passed, 329 s
  PASS  ir           6 of 6 items passed, 429 s
  PASS  lvs          11 of 11 items passed, 466 s
  PASS  mutants      2 of 2 items passed, 1162 s
  PASS  drc          3 of 3 items passed, 2494 s
  PASS  goals        9 of 9 items passed, 0 s
  figures: ... power_mw=95.587 period_ns=6.25 setup_slack_ns=0.23094 hold_slack_ns=0.070916 ...
  SIGNOFF PASS recife_eoc_eco: 31 passed; not applicable: rebuilt, faults, record

The frozen figures are 197 cells added, 0 removed, 3 resized, 0 moved and 475 nets routed
again, and the worst clock transition is 78.7 ps. The block's power at the peak workload,
95.587 mW, lies 0.18% above the 95.42 mW recorded for release 1.1, within the record's 2%;
the two generator gates stay closed in that run.

What failed or stays unchecked
------------------------------

* The first ``--record`` run of the ECO (the script of 37531a8, without the leaf buffer) failed ``clocks``
  (pattern registers, above) and passed its 30 other checks; the second passes every check.
* The bench allows twelve runs, so the five planned runs were folded into three existing
  ones; none of the twelve is removed or loosened.
* The testbench first missed design review case 21 (the test ending under BIST); the part
  that clears ``LINK_TEST`` under BIST in every slot fails on the former gate enable.
* Metal density is still not signed off and is left to chip assembly, as at release 1.1.
