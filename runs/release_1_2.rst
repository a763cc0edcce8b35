Release 1.2 from a clean checkout
=================================

Release 1.2 was built and signed off as a new user would: a fresh clone of commit 99659c3 in
a folder of its own, an empty ``build/``, an empty home folder and only the machine's tool
paths in the environment, then ``make signoff``. That target builds both levels of release 1.1
from RTL to GDS, applies the ECO's patches and runs the link test ECO on the routed top, runs
the whole sign-off of the quadrant and of the ECO top under the release bars, and ends with the
own checks on the ECO's layouts. It exited 0 after 54 minutes. The commits after 57782d2
change only documents and run records.

Hand-off views
--------------

The build wrote every view of the quadrant, of the release 1.1 top and of the ECO top (GDS,
LEF, Liberty and SPEF at the three corners, netlist, SDC, SDC per mode and UPF) byte for byte
the same as the build that the ``--record`` runs judged: 45 files compared, none differs. The
GDS of release 1.1 come back with their md5 sums (quadrant ``15ed1b439f1f86e00ee174a14354f5a3``,
top ``6c6b9775bc0c180fe322288cf1fa7ec7``), and the ECO top's is
``c79e138526675d893be4c75d50f60ac5``.

Sign-off under the release bars
-------------------------------

Quadrant, excerpt::

  PASS  power        3 of 3 items passed, 354 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=18.696 period_ns=6.25 setup_slack_ns=1.0497 hold_slack_ns=0.038454 ...
  SIGNOFF PASS eoc_quadrant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

ECO top, excerpt::

  PASS  equiv        6 of 6 items passed, 95 s
  PASS  bench        16 of 16 items passed, 109 s
  PASS  frozen       5 of 5 items passed, 114 s
  PASS  slack        45 of 45 items passed, 123 s
  PASS  power        4 of 4 items passed, 243 s
  PASS  clocks       16 of 16 items passed, 250 s
  PASS  rtl          6 of 6 items passed, 313 s
  PASS  gatesim      24 of 24 items passed, 439 s
  PASS  ir           6 of 6 items passed, 492 s
  PASS  drc          3 of 3 items passed, 493 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  lvs          11 of 11 items passed, 527 s
  PASS  mutants      2 of 2 items passed, 890 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... power_mw=95.713 period_ns=6.25 setup_slack_ns=0.23094 hold_slack_ns=0.070916 ...
  SIGNOFF PASS recife_eoc_eco: 31 passed; not applicable: lock, rebuilt, faults

Every figure lies within the record's 2% of ``runs/signoff.csv``. The quadrant's release run
reads 18.696 mW, as at release 1.1, against 18.665 mW in its ``--record`` run, so the block
reads 95.713 mW here against 95.587 mW in the ECO's ``--record`` run. Under the release bars the
command leaves the kit's extra DRC rules out above 10,000 cells; the ``--record`` run of the ECO
ran them on the same GDS and passed (2,494 s). The clean checkout has no locked limits beside
it, so ``lock`` had nothing to compare; the ``--record`` run passed ``lock``.

Own checks
----------

The own checks ran on the same build::

  FLAT TIMING slow PASS: setup worst slack 0.043 ns, TNS 0.000 ns, hold worst slack 0.182 ns, TNS 0.000 ns
  CLK SKEW slow PASS: 0.582 ns across 51670 registers, limit 0.7 ns
  FLAT TIMING shift slow PASS: setup worst slack 1.553 ns, TNS 0.000 ns, hold worst slack 0.182 ns, TNS 0.000 ns
  FLAT TIMING fast PASS: setup worst slack 1.932 ns, TNS 0.000 ns, hold worst slack 0.013 ns, TNS 0.000 ns
  CLK SKEW fast PASS: 0.300 ns across 51670 registers, limit 0.7 ns
  FLAT TIMING shift fast PASS: setup worst slack 4.445 ns, TNS 0.000 ns, hold worst slack 0.013 ns, TNS 0.000 ns
  SCAN PASS: 19 chains shift their length, 3031 edges at 50 ns
  BIST_PASS 000fffff after BIST: 20 of 20 SRAMs passed, failed: none
  BIST_PASS 000ffdff with a planted fault: 19 of 20 SRAMs passed, failed: 9
  NETLIST BIST PASS: BENCH PASS, 4 BIST_PASS reads, 48 s
  XPROP PASS: 12 frames without quadrant 0, no unknown output (and quadrants 1, 2 and 3)
  XPROP PASS: no control output unknown after reset
  EQUIVALENCE eoc_quadrant PASS: exit 0 after 10 s
  EQUIVALENCE recife_eoc PASS: exit 0 after 6 s (the release 1.1 top against its RTL)
  EQUIVALENCE recife_eoc PASS: exit 0 after 6 s (the ECO top against the patched RTL)
  ANTENNA STRICT PASS: 0 markers in 31 rule categories

The flat check, the scan run, the netlist benches and the antenna deck read the ECO top; the
flat check reads the kit's Liberty and the SPEF views (run record "Link test ECO").

The figures agree with the README's targets table: setup +0.231 ns and hold +0.071 ns at the
top, flat setup +0.043 ns and hold +0.013 ns, skew 0.582 and 0.300 ns, 19 chains, BIST 20 of
20, five four-state runs, both equivalences, no strict antenna marker.

A CI run on a clean clone of the same commit with an empty home folder passed: CI EXIT 0.
