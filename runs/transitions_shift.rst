Transitions, the flow's extraction and shift timing across the hierarchy
========================================================================

Both levels had passed whole sign-off on the layouts of commit 2763718, but with margins that
the flow had not predicted, and with shift mode across the hierarchy untimed. This record gives
what was read on those layouts, the causes, the changes of commits 662ac11 and 213081a, and the
sign-off of the rebuilt layouts.

What was read on the layouts of 2763718
---------------------------------------

**Flow slack against sign-off's.** The quadrant's flow ended at +0.504 ns, sign-off read +0.312 ns,
on the same worst path (``u_out.drain_index[2]`` to ``g_context[5].u_context.drain_word[17]``). A
router session on the flow's database, with the sign-off run's slow SPEF read in its place, read
+0.196 ns; with the flow's own ``extract_parasitics -for_timing`` it read +0.504 ns. On the path's
slowest net, a ``sg13g2_nand4_1`` output, the flow's extraction gave 0.086 pF and a 1.545 ns edge,
sign-off's 0.095 pF and a 1.701 ns edge. Sign-off's note gives the reason for most of it: its
slow corner takes the kit's nominal extraction rules with 1.12 times their capacitance.

**Transitions.** With sign-off's slow SPEF read into a router session and a limit on every pin,
the pins with edges over each limit were:

=========  ============  ==========
limit      eoc_quadrant  recife_eoc
=========  ============  ==========
1.5 ns     34            14
1.25 ns    145           133
1.0 ns     608           985
0.8 ns     1,424         2,007
=========  ============  ==========

The top's worst setup path (+0.047 ns against the quadrant's Liberty view) was one of them: the
channel register ``u_channel_3.trig_tag[1]`` (``sg13g2_sdfrbpq_1``, 1.0 ns edge into 158 fF)
drove Q3's ``trig_tag[1]`` pin through two ``sg13g2_inv_1`` into 180 and 197 fF, with edges of 1.04
and 1.33 ns and delays of 1.38 and 1.55 ns. The kit's limit of 2.5 ns let every one of them pass.

**Shift mode across the hierarchy.** The top's sign-off times shift mode against the quadrant's
functional timing view. Flat timing with the top's shift constraints (the new mode of the flat
check) failed hold at the fast corner::

  FLAT TIMING shift fast FAIL: setup worst slack 4.356 ns, TNS 0.000 ns, hold worst slack -0.016 ns, TNS -0.019 ns
  scan_out[16] (output)                   2.088    2.072   -0.016 (VIOLATED)
  scan_out[17] (output)                   2.088    2.085   -0.003 (VIOLATED)

Both are the ends of the top's own ``clk`` chains, behind the gates that ``scan_mode`` opens.
The functional constraints hold ``scan_mode`` at 0, so the flow never timed these paths, and in
the flat session the mean clock arrival that the output budget refers to includes the quadrants'
registers, which arrive later than the top's.

Changes
-------

Commit 662ac11 (layout) and 213081a (checks):

- The constraints of both levels and modes set ``set_max_transition -data_path 1.0`` on every
  clock. A first try with a limit on the whole design failed sign-off's electrical check on 48
  quadrant pins: the netlist's tie nets, which timing-driven placement buffers into trees, read
  1.54 ns edges at reset pins held inactive, where the router's timing sees constants. Tying each
  such pin to its own tie cell instead raised the quadrant's placed utilization from 65.4% to
  71%, so the limit was put on the data paths of the clocks, which constant nets are not on.
- The routed stages extract the wires, write them as a SPEF and read it back
  (``extract_wires``), as the hand-off views are made.
- Hold is repaired twice at each stage, in ``func`` and with ``scan_en`` and ``scan_mode`` at 1,
  and ``scan_out[16]`` and ``scan_out[17]`` keep the 0.2 ns of extra hold that the links keep.
- At the top, a port whose net holds an antenna diode beside a quadrant pin gets its own buffer.
  The first rebuilt top failed sign-off's ``port_buffers`` item on 15 ``mx_data`` ports: their
  hold buffers of the old layout were gone, and the diode placed beside the quadrant's input then
  sat on the port's net.
- The flat check runs the top's shift constraints at both corners, fails on a planted slow clock
  leaf (``own-checks-bad``, -0.108 ns), and runs in CI.

Rebuilt layouts
---------------

Runs of ``make flow`` on commit 662ac11 (the layouts are those of every later commit that leaves
``flow/`` and ``constraints/`` alone).

=====================================  ==========================  ==========================
figure                                 2763718                     662ac11
=====================================  ==========================  ==========================
quadrant flow, setup / hold            +0.504 / +0.058             +0.559 / +0.086
quadrant sign-off, setup / hold        +0.312 / +0.085             +0.576 / +0.099
quadrant placed / final utilization    65.2% / 70.3%               65.4% / 71.7%
quadrant cell area (sign-off)          1.0774 mm2                  1.1031 mm2
quadrant power at the workload         33.37 mW                    32.84 mW
top flow, setup / hold                 +0.414 / +0.042             +0.359 / +0.072
top sign-off, setup / hold             +0.047 / +0.067             +0.395 / +0.072
top center placed / final utilization  61.7% / 63.8%               62.3% / 64.1%
flat, slow setup / fast hold           +0.413 / +0.051             +0.108 / +0.072
flat shift, fast hold                  -0.016                      +0.072
clk skew, slow                         0.458 ns                    0.436 ns
=====================================  ==========================  ==========================

The quadrant passed whole sign-off on this layout (``signoff run signoff/eoc_quadrant.toml
--record``, 28 checks, SIGNOFF PASS in 7 minutes)::

  PASS  electrical   19 of 19 items passed, 84 s
  PASS  slack        30 of 30 items passed, 85 s
  PASS  power        3 of 3 items passed, 203 s
  PASS  ir           2 of 2 items passed, 254 s
  PASS  lvs          10 of 10 items passed, 349 s
  PASS  drc          3 of 3 items passed, 397 s
  figures: ... cell_area_um2=1.1031e+06 wire_length_um=3.2474e+06 power_mw=32.838 period_ns=6.25
           setup_slack_ns=0.57595 hold_slack_ns=0.098869
  SIGNOFF PASS eoc_quadrant: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The top then passed whole sign-off on its layout (``signoff run signoff/recife_eoc.toml
--record``, 30 checks, SIGNOFF PASS in 8 minutes), with the quadrant's LVS and DRC taken from the
quadrant's run above::

  PASS  slack        45 of 45 items passed, 49 s
  PASS  electrical   19 of 19 items passed, 49 s
  PASS  power        4 of 4 items passed, 134 s
          note: each eoc_quadrant counts with the 32.84 mW of its own run
  PASS  ir           6 of 6 items passed, 258 s
  PASS  lvs          11 of 11 items passed, 374 s
  PASS  drc          3 of 3 items passed, 392 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  PASS  mutants      2 of 2 items passed, 443 s
  figures: ... cell_area_um2=4.7039e+05 wire_length_um=2.1846e+06 power_mw=177.24 period_ns=6.25
           setup_slack_ns=0.39504 hold_slack_ns=0.072197
  SIGNOFF PASS recife_eoc: 30 passed; not applicable: frozen, rebuilt, faults, record

IR drop at the top: ``VDD`` 0.487%, each ``VDD_Qn`` 0.113% up to the quadrant's pins, ``VSS``
0.584%; in the quadrant 0.048% and 0.047%. The surviving mutants are those of the run record "Surviving mutants of both levels".

The project's own checks (``make own-checks``) pass on these layouts: flat timing in both modes
at both corners, clk skew 0.436 ns slow and 0.177 ns fast over 51,660 registers, scan shift
through all 19 chains, BIST on the routed netlists, both four-state runs and equivalence of
both levels; ``make own-checks-bad`` sees each check fail on its planted fault.

Flat setup at the slow corner fell from +0.413 to +0.108 ns. Its worst path now ends at
``mx_ready[11]``: from the top's clamp register of Q2 through the clamp gate and a
``sg13g2_dlygate4sd3_1`` (0.64 ns) that hold repair put in the port buffer's place, against the
flat session's mean clock arrival, which includes the quadrants' later registers. The top's
sign-off, whose mean takes the top's registers, reads this path with more margin.

The kit's extra rules and density
---------------------------------

Both configurations had left the kit's extra DRC rules out, as the command allows above
10,000 cells. A run of ``drc`` alone on the quadrant's layout of 662ac11, from a copy of its
configuration with the extra rules and the density rules on, took 33 minutes. Every main and
extra rule held; only the seven global density rules failed, each with one marker over the
whole block::

  FAIL  drc          3 of 10 items passed, 2002 s
          fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1605.84, 282.50) in eoc_quadrant
          fail rule/M2.j ... rule/M5.j: the same for Metal2 to Metal5
          fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' ...
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

No fill is drawn at either level, so density stays unchecked and open. The same run at the top,
with the extra rules and the quadrant as the black box of its passing run, passed in 33
minutes (``PASS drc 3 of 3 items passed, 1967 s``). Both configurations now run the extra rules
(``[decks] extra_rules = true``). The quadrant then passed whole again with them (28 checks,
SIGNOFF PASS, ``drc`` in 2,088 s, the same figures as above).
The top followed, whole with the extra rules (30 checks, SIGNOFF PASS, ``drc`` in 2,158 s,
``levels`` passing on the quadrant's run with the extra rules, the same figures as above).
