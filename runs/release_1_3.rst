Release 1.3 from a clean checkout
=================================

Release 1.3 was built and signed off as a new user would: a fresh clone of commit 8993f47 in
a folder of its own, an empty ``build/``, an empty home folder and only the machine's tool
paths in the environment, then ``make signoff``. That target builds both levels from RTL to
GDS, runs the whole sign-off of the quadrant and of the top under the release bars, and ends
with the own checks. It exited 0 after 86 minutes. The commits after 8993f47 change only documents and run records.

Hand-off views
--------------

The build wrote every view of both levels (GDS, LEF, Liberty and SPEF at the three corners,
netlist, SDC, SDC per mode, UPF and spare report) byte for byte the same as the build that the
``--record`` runs judged: 28 files compared, none differs. The GDS md5 sums are quadrant
``9599ba055a39ca2e56c4222f5e7f30d9`` and top ``6086f1190e30de79799148f48912c376``.

Sign-off under the release bars
-------------------------------

Quadrant, excerpt::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  drc          3 of 3 items passed, 783 s
  PASS  power        3 of 3 items passed, 834 s
  PASS  mutants      2 of 2 items passed, 1152 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=18.953 setup_slack_ns=1.1919 hold_slack_ns=0.071146 ...
  SIGNOFF PASS eoc_quadrant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Top, excerpt::

  PASS  power        4 of 4 items passed, 627 s
  PASS  drc          3 of 3 items passed, 792 s
  PASS  mutants      2 of 2 items passed, 1223 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... power_mw=95.853 setup_slack_ns=0.27141 hold_slack_ns=0.076006 ...
  SIGNOFF PASS recife_eoc: 30 passed; not applicable: lock, frozen, rebuilt, faults

Own checks
----------

::

  FLAT TIMING slow PASS: setup worst slack 0.026 ns, TNS 0.000 ns, hold worst slack 0.206 ns, TNS 0.000 ns
  CLK SKEW slow PASS: 0.460 ns across 51670 registers, limit 0.7 ns
  FLAT TIMING shift slow PASS: setup worst slack 1.861 ns, TNS 0.000 ns, hold worst slack 0.206 ns, TNS 0.000 ns
  FLAT TIMING fast PASS: setup worst slack 1.865 ns, TNS 0.000 ns, hold worst slack 0.043 ns, TNS 0.000 ns
  CLK SKEW fast PASS: 0.185 ns across 51670 registers, limit 0.7 ns
  FLAT TIMING shift fast PASS: setup worst slack 4.615 ns, TNS 0.000 ns, hold worst slack 0.043 ns, TNS 0.000 ns
  SCAN PASS: 19 chains shift their length, 3031 edges at 50 ns
  NETLIST BIST PASS: BENCH PASS, 4 BIST_PASS reads, 60 s
  XPROP PASS: 12 frames without quadrant 0, no unknown output
  XPROP PASS: 12 frames without quadrant 1, no unknown output
  XPROP PASS: 12 frames without quadrant 2, no unknown output
  XPROP PASS: 12 frames without quadrant 3, no unknown output
  XPROP PASS: no control output unknown after reset
  EQUIVALENCE eoc_quadrant PASS: exit 0 after 14 s
  EQUIVALENCE recife_eoc PASS: exit 0 after 7 s
  ANTENNA STRICT PASS: 0 markers in 31 rule categories

Under ``--release`` the command leaves the kit's extra DRC rules out above 10,000 cells; they
ran in the ``--record`` runs of both levels on the same GDS files (run record "New base
layouts of release 1.3"). The clean checkout has no locked limits beside it, so ``lock`` is
N/A there; the ``--record`` runs passed it.

Continuous integration
----------------------

A trial of ``.ci/run`` on a clean clone of 2902805 with an empty home folder passed (CI
EXIT 0). An earlier trial on a clean clone of db20f6d failed in ``check-floorplan``: the
floorplan check's bad case looked for the wording of the row item before it was changed,
and 2902805 fixes the bad case.
