=============================
Recife-EOC Integration Notes
=============================

.. contents::
   :depth: 1
   :local:

These notes are for the team that places ``recife_eoc`` in the readout chip. They list
the hand-off views, the block's outline, pins and supplies, and what the chip around it
must provide or leave to the block. The behaviour at the ports is given in the
Recife-EOC Interface, and the design itself in the Recife-EOC Specification.

Hand-off views
==============

``make flow`` builds every view from the repository into ``build/LEVEL/views/``; nothing in
``build/`` is kept in the repository. For each level, the views folder holds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout, merged with the kit's cell and SRAM layouts; the top's holds the four
       quadrants
   * - ``LEVEL.lef``
     - abstract: outline, pins with their antenna data, obstructions
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each written in a
       session with only its corner loaded
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the router's extraction with sign-off's settings: the via resistances of the kit's
       technology LEF, and the nominal rules' capacitance times 1.12 (slow) and 0.88
       (fast), carried in the file's capacitance unit. Sign-off extracts the layout itself
       and reads about 3% less wire capacitance on the top.
   * - ``LEVEL.v``
     - routed netlist without filler cells
   * - ``LEVEL.sdc``
     - the functional constraints as the routed level reads them, with port delays
       given against a register's clock pin
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode, as the level was built and signed off
   * - ``LEVEL.upf``
     - the power intent: five domains at the top, one domain for the quadrant alone
   * - ``LEVEL_spare_cells.tsv``
     - every spare cell: instance, cell, lower-left x and y in um, group

The ``recife_eoc`` views serve chip assembly, and the chip's timing can use its timing views
as one cell. The top's netlist instantiates ``eoc_quadrant`` as a block, so gate-level
simulation and netlist timing at chip level, memory BIST on the final netlist among them,
also need the quadrant's netlist and parasitics (``eoc_quadrant.v`` and
``eoc_quadrant_CORNER.spef``) beside the top's. The views carry no dates or time stamps, and a build from a
clean checkout at the Makefile's eight threads gives every view byte for byte the same as
any other such build of the same commit.

Outline and pins
================

The block is 14,510 um by 655.24 um (``SIZE 14510 BY 655.24`` in its LEF). Its length is the
matrix width, and it sits with its top edge under the matrix and its bottom edge toward
the pad row. The layout is not mirrored or rotated at the top level; the quadrants
inside it are (Recife-EOC Specification, Floorplan).

All 740 signal pins are on Metal4, 0.2 um wide and 0.72 um deep from the edge:

- top edge: ``mx_valid``, ``mx_data`` and ``mx_ready`` of region g over x = 906.25 g
  to 906.25 (g + 1) um, in column order, so that each region's pins lie under its
  columns;
- bottom edge, near the center (196 pins from x = 6,542 to 7,968 um): ``clk``,
  ``pclk``, ``rst_n``, ``presetn``, ``ttc_trigger``, ``ttc_count_reset``, the links, the
  APB port and the scan ports.

Signals inside the block route on Metal1 to Metal5 and its supply mesh takes TopMetal1
and TopMetal2, the kit's top layers, so chip-level wiring does not cross the block.

Supplies and power intent
=========================

Five supplies enter at taps on the bottom edge, as TopMetal1 pin shapes:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - supply
     - taps
     - serves
   * - ``VDD``
     - 6
     - the always-on top (PD_TOP): two taps in the center span, one under each
       quadrant
   * - ``VDD_Q0`` to ``VDD_Q3``
     - 4 each
     - quadrant q (PD_Qq), within the span of that quadrant
   * - ``VSS``
     - 22
     - common ground of all domains, one pin beside each supply tap

Each tap is a TopMetal1 shape 4 um deep from the bottom edge. Their spans in x (um):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - supply
     - taps
   * - ``VDD``
     - 1,632 to 1,638; 4,872 to 4,878; 6,972 to 6,978; 7,512 to 7,518; 9,612 to 9,618;
       12,912 to 12,918
   * - ``VDD_Q0``
     - 393.68 to 413.68; 1,201.04 to 1,221.04; 2,008.40 to 2,028.40; 2,815.76 to 2,835.76
   * - ``VDD_Q1``
     - 3,652.88 to 3,672.88; 4,460.24 to 4,480.24; 5,267.60 to 5,287.60; 6,074.96 to
       6,094.96
   * - ``VDD_Q2``
     - 8,414.96 to 8,434.96; 9,222.32 to 9,242.32; 10,029.68 to 10,049.68; 10,837.04 to
       10,857.04
   * - ``VDD_Q3``
     - 11,674.16 to 11,694.16; 12,481.52 to 12,501.52; 13,288.88 to 13,308.88; 14,096.24 to
       14,116.24
   * - ``VSS``
     - 6 um wide at x = 342, 1,242, 1,602, 1,962, 2,862, 3,702, 4,422, 4,842, 5,322,
       6,042, 6,942, 7,482, 8,382, 9,282, 9,582, 10,002, 10,902, 11,622, 12,522, 12,882,
       13,242 and 14,142 (left edges)

The chip's supply network must reach every tap. The block's static IR drop was judged
with ideal supplies at the taps, against 0.8% of the supply for the top and 0.7% for
each quadrant at the workload's power, which is 1.875% of the 2% allowed at 1.25 times
that power (Recife-EOC Specification, Power grid and IR drop). The drop from the chip's
supplies to the taps must therefore stay within 0.1% at the workload's power, which is
0.125% at 1.25 times. At the workload's power (typical corner) each quadrant draws
19.0 mW and the whole block 96.7 mW (release 1.4). The measured drops at that power, and
their sums at 1.25 times, are given below.

=========  =========================  ==================  ====================
rail       top, up to the quadrants   inside a quadrant   sum at 1.25 times
=========  =========================  ==================  ====================
VDD        0.195%                     none                0.24%
VDD_Qn     0.066%                     0.079%              0.18%
VSS        0.289%                     0.034%              0.40%
=========  =========================  ==================  ====================

The UPF has the five domains, a supply port for each tap net, and power states ON for
the top and ON and OFF for each quadrant. The isolation is built into the RTL: every
quadrant output to the top passes an AND clamp (``eoc_clamp``) in the always-on top. The
UPF names each clamp's enable (``u_clamp_N/enable``, sense low) as its isolation signal. The
enable is low while the clamp's own isolation register is set, one ``clk`` cycle after the
register block's setting comes into force, and ``scan_mode`` forces it high. The isolation
registers reset to isolated. The board may remove a
quadrant's rail only after ``QUAD_ISOLATE[q]`` is 1 and ``APPLIED`` shows it in force,
and software clears the bit only after the rail is back within its range (Recife-EOC
Specification, Isolation and power sequence). Scan needs every rail on.

Clocks and resets
=================

``clk`` (160 MHz in operation, 20 MHz for scan shift) and ``pclk`` (20 MHz) are
asynchronous to each other and enter on the bottom edge near the center. Inside the
block, ``clk`` drives a trunk of equal lengths to the four quadrants and six taps for
the top's registers and clock gates, each balanced to the quadrants' insertion delay. Most
registers of both levels are clocked through gates (Recife-EOC Specification, Clock gating
and power). The top's timing views give the clock insertion delay from the ``clk`` pin; at
the smallest input transition it is 3.52 to 4.20 ns at the slow corner and 1.54 to 1.82 ns at
the fast corner
(``min_clock_tree_path`` and ``max_clock_tree_path``). A chip-level clock tree should
balance the block's ``clk`` pin against the chip's own registers with these figures.

``rst_n`` and ``presetn`` are asserted asynchronously and released through
synchronizers inside the block. ``rst_n`` must stay low for at least 8 ``clk`` cycles
with ``clk`` running, and ``presetn`` for at least 4 ``pclk`` cycles. After ``rst_n``
the block takes no hit or trigger until the first ``ttc_count_reset``, which sets the
crossing phase (Recife-EOC Interface, Trigger inputs).

A gate-level simulation of the netlists needs cell models that apply an asynchronous clear as
a level. Some of the register block's registers are clocked through gates that are shut while
the pclk domain is in reset, so with models that take a clear only on its edge, and a reset
that is low from time 0, they keep their start values.

Port timing
===========

The block's port budgets count from the mean clock arrival at its registers: 2.5 ns for
the matrix ports, 3.1 ns for the trigger inputs, 2.8 ns for the links and 25 ns for the
APB port, all minimum delays 0 (Recife-EOC Interface, Top-level ports). The chip's
timing should use the ``recife_eoc`` timing views, which hold the block's real setup,
hold and clock-to-output figures at each pin against its ``clk`` or ``pclk`` pin. The
block was signed off with 5% on-chip variation, 190 ps of setup and 50 ps of hold
uncertainty on both clocks.

Scan and BIST
=============

The block has 19 scan chains, none across a power domain or a clock:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - chains
     - clock
     - flip-flops
   * - 0 to 15 (4q to 4q + 3 in quadrant q)
     - ``clk``
     - 2,968 each, 2,969 for the last chain of each quadrant
   * - 16 and 17
     - ``clk``
     - 2,096 each
   * - 18
     - ``pclk``
     - 95

In ``shift`` mode both clocks run at 20 MHz with ``scan_en`` and ``scan_mode`` at 1;
``scan_mode`` bypasses the reset synchronizers and opens the clamps. In operation both
are held at 0. The chains were flushed in simulation of the routed netlists. Memory
BIST of all 20 SRAMs runs from the register block (``BIST_CTRL``) and reports a pass
flag for each SRAM in ``BIST_PASS`` (Recife-EOC Interface, Registers). The link test
(``LINK_TEST``) sends PRBS-7 on every enabled link while the traffic is stopped, for the
links' bring-up and bit error rate with a standard tester on each link (Recife-EOC
Specification, Link test).

Spare cells
===========

Both levels carry spare cells for changes in metal only, with every cell layer of the
release kept (Recife-EOC Specification, Spare cells). A group holds two OR2, two AND2, a
NAND2, a NOR2, an XOR2, a MUX2, two inverters, an A21OI, a BUF2, a delay cell
(``dlygate4sd3_1``), a scan flip-flop (``sdfrbpq_1``), a clock gate (``slgcp_1``), a tie-high
cell with its output open and four tie-low cells that hold every input low. Groups stand
at most 240 um from every logic cell of their level. ``LEVEL_spare_cells.tsv`` lists them,
and a change picks a group from it by place.

- A spare input is freed by cutting it from its group's tie net, and an output is open.
- The flip-flop is held in reset with its clock tied low. It needs a clock leaf with
  room (the Liberty's fanout limit is eight) or the group's BUF2 as a new leaf on a tree
  net, and its reset from the reset net of its domain or the group's tie-high cell.
- A spare clock gate at the top also needs a leaf buffer behind it, as the gates of the
  tree have, and its clock from the gates' tap of its side.
- Hold misses that the change makes are mended with the group's delay cell.
- A spare that a change uses leaves the spare report, and a used flip-flop may be
  stitched into a scan chain with a new chain report.
- A change inside the quadrant applies to all four quadrants, since they are one layout.
- New wires can break the antenna rule and no diode can be added: route long ones with a
  jump to a higher layer near the gate.

Sign-off's ``[frozen]`` keep of ``base_layers`` holds such a change to the same cells in
the same places, fill included.

Left to chip assembly
=====================

- Metal density: the block has no fill. Without fill it fails the kit's global minimum
  density on Metal1 to TopMetal2, and a trial fill with the kit's filler rules still
  leaves a quadrant's Metal2 to Metal5 at 18.2%, 22.4%, 23.2% and 27.9% against 35%. Chip assembly draws the
  fill and judges density over the whole die.
- Antennas on the chip's nets to the block's pins: the LEF carries each pin's antenna
  data for the chip's router. Inside the block, nets across the quadrants' edges were
  checked with a strict copy of the kit's antenna deck (no marker).
- Decoupling: from release 1.3 the fill of both levels takes the kit's decap cells
  (``sg13g2_decap_8`` and ``sg13g2_decap_4``) wherever the routed Metal1 leaves room, with
  one- and two-site fillers in the rest (run record "Decap cells and the kit's DRC"); their
  leakage is in the power figures. Decoupling for the pads and the rest of the die is chip
  assembly's.
