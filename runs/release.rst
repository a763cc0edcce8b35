Release 1.0 from a clean checkout
=================================

Release 1.0 was built and signed off as a new user would: a fresh clone of commit 7135729 in a
folder of its own, an empty ``build/``, an empty home folder and only the machine's tool paths
in the environment, then ``make signoff``. That target builds both levels from RTL to GDS and
the hand-off views, runs the whole sign-off of the quadrant and then of the top under the
release bars, and ends with the own checks. It exited 0 after 53 minutes.

Hand-off views
--------------

The build wrote every hand-off view of both levels (GDS, LEF, Liberty and SPEF at the three
corners, netlist, SDC, SDC per mode and UPF) byte for byte the same as the build of 57ed923
that the ``--record`` runs judged: 26 files compared, none differs. The GDS files carry no time
stamps since 57ed923 (quadrant md5 57126532..., top 68ffc766...).

Sign-off under the release bars
-------------------------------

Quadrant, excerpt::

  PASS  ir           2 of 2 items passed, 562 s
  PASS  lvs          10 of 10 items passed, 598 s
  PASS  drc          3 of 3 items passed, 654 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  mutants      2 of 2 items passed, 734 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=28.544 period_ns=6.25 setup_slack_ns=1.1895 hold_slack_ns=0.060645 ...
  SIGNOFF PASS eoc_quadrant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Top, excerpt::

  PASS  slack        45 of 45 items passed, 140 s
          note: timed by the project's Liberty views as given, not flat: eoc_quadrant
  PASS  power        4 of 4 items passed, 330 s
          note: each eoc_quadrant counts with the 28.54 mW of its own run
  PASS  lvs          11 of 11 items passed, 462 s
  PASS  ir           6 of 6 items passed, 469 s
  PASS  drc          3 of 3 items passed, 476 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  mutants      2 of 2 items passed, 776 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... power_mw=156.15 period_ns=6.25 setup_slack_ns=0.43151 hold_slack_ns=0.069992 ...
  SIGNOFF PASS recife_eoc: 30 passed; not applicable: lock, frozen, rebuilt, faults

Every figure lies within the record's tolerance of ``runs/signoff.csv``, which the ``--record``
runs of 57ed923 wrote (run record "Outline for 62% utilization"). Two checks of those runs were
not repeated here. Under the release bars the command leaves the kit's extra DRC rules out above
10,000 cells. The ``--record`` runs ran them on the same GDS files and passed (2,882 s for the
quadrant, 2,671 s for the top). The clean checkout has no locked limits beside it, so ``lock``
had nothing to compare. The ``--record`` runs passed ``lock``, and ``signoff lock`` in the
working repository gives ``LOCK PASS`` for the configuration of this commit.

Own checks
----------

The own checks ran on the same build::

  FLAT TIMING slow PASS: setup worst slack 0.458 ns, TNS 0.000 ns, hold worst slack 0.224 ns, TNS 0.000 ns
  CLK SKEW slow PASS: 0.344 ns across 51660 registers, limit 0.7 ns
  FLAT TIMING shift slow PASS: setup worst slack 1.199 ns, TNS 0.000 ns, hold worst slack 0.224 ns, TNS 0.000 ns
  FLAT TIMING fast PASS: setup worst slack 1.955 ns, TNS 0.000 ns, hold worst slack 0.066 ns, TNS 0.000 ns
  CLK SKEW fast PASS: 0.140 ns across 51660 registers, limit 0.7 ns
  FLAT TIMING shift fast PASS: setup worst slack 4.165 ns, TNS 0.000 ns, hold worst slack 0.066 ns, TNS 0.000 ns
  SCAN PASS: 19 chains shift their length, 3031 edges at 50 ns
  BIST_PASS 000fffff after BIST: 20 of 20 SRAMs passed, failed: none
  BIST_PASS 000ffdff with a planted fault: 19 of 20 SRAMs passed, failed: 9
  NETLIST BIST PASS: BENCH PASS, 4 BIST_PASS reads, 86 s
  XPROP PASS: 12 frames without quadrant 0, no unknown output (and quadrants 1, 2 and 3)
  XPROP PASS: no control output unknown after reset
  EQUIVALENCE eoc_quadrant PASS: exit 0 after 10 s
  EQUIVALENCE recife_eoc PASS: exit 0 after 6 s
  ANTENNA STRICT PASS: 0 markers in 31 rule categories

Figures against the README
--------------------------

Every figure of the README's targets table that sign-off or the own checks give was compared
with this run's console and its two reports: setup, hold, power, IR drop per rail (top VDD
0.407%, VDD_Qn 0.099%, VSS 0.459%; quadrant VDD 0.049%, VSS 0.041%), die areas, cell counts,
the trigger period, coverage, mutants, flat timing, skew, scan, BIST and the four-state runs
agree with it.
