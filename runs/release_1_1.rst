Release 1.1 from a clean checkout
=================================

Release 1.1 was built and signed off as a new user would: a fresh clone of commit a8c28f5 in a
folder of its own, an empty ``build/``, an empty home folder and only the machine's tool paths
in the environment, then ``make signoff``. That target builds both levels from RTL to GDS and
the hand-off views, runs the whole sign-off of the quadrant and then of the top under the
release bars, and ends with the own checks. It exited 0 after 61 minutes. The commits after a8c28f5 change only
documents and run records.

Hand-off views
--------------

The build wrote every hand-off view of both levels (GDS, LEF, Liberty and SPEF at the three
corners, netlist, SDC, SDC per mode and UPF) byte for byte the same as the build that the
``--record`` runs judged: 26 files compared, none differs (quadrant GDS md5 15ed1b43..., top
6c6b9775...).

Sign-off under the release bars
-------------------------------

Quadrant, excerpt::

  PASS  slack        30 of 30 items passed, 166 s
  PASS  power        3 of 3 items passed, 317 s
  PASS  ir           2 of 2 items passed, 503 s
  PASS  lvs          10 of 10 items passed, 540 s
  PASS  drc          3 of 3 items passed, 694 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  mutants      2 of 2 items passed, 878 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=18.696 period_ns=6.25 setup_slack_ns=1.0497 hold_slack_ns=0.038454 ...
  SIGNOFF PASS eoc_quadrant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Top, excerpt::

  PASS  slack        45 of 45 items passed, 126 s
  PASS  power        4 of 4 items passed, 355 s
          note: each eoc_quadrant counts with the 18.7 mW of its own run
  PASS  ir           6 of 6 items passed, 474 s
  PASS  lvs          11 of 11 items passed, 498 s
  PASS  drc          3 of 3 items passed, 509 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  mutants      2 of 2 items passed, 871 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... power_mw=95.545 period_ns=6.25 setup_slack_ns=0.2243 hold_slack_ns=0.058112 ...
  SIGNOFF PASS recife_eoc: 30 passed; not applicable: lock, frozen, rebuilt, faults

Every figure lies within the record's tolerance of ``runs/signoff.csv``. The quadrant's power
reads 18.696 mW here against 18.665 mW in its ``--record`` run, whose testbench runs came before
the two top-only RTL commits 7746f57 and aec7704; the block's reads 95.545 mW against 95.42 mW.
Under the release bars the command leaves the kit's extra DRC rules out above 10,000 cells. The
``--record`` runs ran them on the same GDS files and passed (2,714 s for the quadrant, 2,705 s
for the top). The clean checkout has no locked limits beside it, so ``lock`` had nothing to
compare; the ``--record`` runs passed ``lock``, and ``signoff lock`` in the working repository
gives ``LOCK PASS``.

Own checks
----------

The own checks ran on the same build::

  FLAT TIMING slow PASS: setup worst slack 0.002 ns, TNS 0.000 ns, hold worst slack 0.198 ns, TNS 0.000 ns
  CLK SKEW slow PASS: 0.552 ns across 51660 registers, limit 0.7 ns
  FLAT TIMING shift slow PASS: setup worst slack 1.556 ns, TNS 0.000 ns, hold worst slack 0.198 ns, TNS 0.000 ns
  FLAT TIMING fast PASS: setup worst slack 1.935 ns, TNS 0.000 ns, hold worst slack 0.013 ns, TNS 0.000 ns
  CLK SKEW fast PASS: 0.226 ns across 51660 registers, limit 0.7 ns
  FLAT TIMING shift fast PASS: setup worst slack 4.449 ns, TNS 0.000 ns, hold worst slack 0.013 ns, TNS 0.000 ns
  SCAN PASS: 19 chains shift their length, 3031 edges at 50 ns
  BIST_PASS 000fffff after BIST: 20 of 20 SRAMs passed, failed: none
  BIST_PASS 000ffdff with a planted fault: 19 of 20 SRAMs passed, failed: 9
  NETLIST BIST PASS: BENCH PASS, 4 BIST_PASS reads, 48 s
  XPROP PASS: 12 frames without quadrant 0, no unknown output (and quadrants 1, 2 and 3)
  XPROP PASS: no control output unknown after reset
  EQUIVALENCE eoc_quadrant PASS: exit 0 after 8 s
  EQUIVALENCE recife_eoc PASS: exit 0 after 5 s
  ANTENNA STRICT PASS: 0 markers in 31 rule categories

The flat figures read sign-off's extraction of each corner, which the SPEF views carry since
release 1.1; the flat setup slack of +0.002 ns leaves no margin.

A CI trial on a clean clone of 818515e (the layouts and code of a8c28f5) with an empty home
folder passed: CI EXIT 0.
