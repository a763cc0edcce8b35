Surviving mutants of both levels
================================

Release 1.4
-----------

The mended RTL and the testbench with its four new parts drew the same survivors in the
``--record`` runs of release 1.4 (run record "Release 1.4: mended defects of release 1.3 and
new layouts"): quadrant 18, 20, 109 and 111, top 9, 20, 94, 101 and 103, each with the reason
given below. Caught: quadrant 28 of 30 (93.3%) and 18 of 20 in control logic (90.0%); top
28 of 30 (93.3%) and 17 of 20 (85.0%). The new parts catch none of the survivors, since none of these mutants is
observable at the ports (reasons below).

Release 1.3
-----------

The RTL and the testbench are those of release 1.2's patches, which the top's mutants of
release 1.2 already ran on, and the testbench is locked for this release. The ``--record``
runs of release 1.3 (run record "New base layouts of release 1.3") drew the same survivors:
quadrant 18, 20, 109 and 111, top 9, 20, 94, 101 and 103, each with the reason given below.
Caught: quadrant 28 of 30 (93.3%) and 18 of 20 in control logic (90.0%); top 28 of 30 (93.3%)
and 17 of 20 (85.0%). No new test was written, since the testbench is locked.

Release 1.2
-----------

The link test ECO draws the top's mutants from the patched RTL, with the bench's link test
parts and the quadrant restart run in (``--record`` run of ``recife_eoc_eco`` on the build of
57782d2). The draw is that of release 1.1 wherever the RTL is unchanged, and the survivors are
those of release 1.1 but two: mutant 25, the clk-side copy of ``QUAD_RESET[0]`` stuck at 0, is
now caught by the restart part of ``isolate_queued``, which restarts each quadrant in turn,
and mutant 107 is a different change this time, which the command proved equivalent.

=====  ======  ===========================================================  ==========================
level  number  change                                                       result
=====  ======  ===========================================================  ==========================
top    9       trigger queue entry numbers without a reset                  not observable (I)
top    20      quadrant 1 scan chain output stuck at 0 before its AND gate  not observable (G)
top    94      order queue of quadrant 3 pushes when full                   not observable (H)
top    101     every read slot issues a read tag, real or not               not observable (K)
top    103     expiry pointer moves without a matching index tag            not observable (A)
=====  ======  ===========================================================  ==========================

Caught: top 28 of 30 (93.3%) and 17 of 20 in control logic (85.0%); two more were proved
equivalent and one set aside by the command's rule. The quadrant is unchanged from release
1.1.

Release 1.1
-----------

The clock gating of release 1.1 changed the RTL of both levels, and the draw comes from each
expression's text, so the whole runs with ``--record`` of release 1.1 (``eoc_quadrant`` on the
build of e808e83, ``recife_eoc`` on the build of 818515e) drew partly new mutants. The testbench
is locked for this release, so no survivor could be answered with a better test. Each was traced
to the ports; one shows a gap of the testbench.

=====  ======  ===========================================================  ==========================
level  number  change                                                       result
=====  ======  ===========================================================  ==========================
quad   18      expiry ignores held groups                                   not observable (B)
quad   20      one bit of the held-group comparison inverted                not observable (B)
quad   109     collar reads its SRAM in every BIST cycle without a write    not observable (E)
quad   111     expiry pointer follows the expiry start in every cycle       not observable (B)
top    9       trigger queue entry numbers without a reset                  not observable (I)
top    20      quadrant 1 scan chain output stuck at 0 before its AND gate  not observable (G)
top    25      clk-side copy of ``QUAD_RESET[0]`` stuck at 0                 testbench gap (J)
top    94      order queue of quadrant 3 pushes when full                   not observable (H)
top    101     every read slot issues a read tag, real or not               not observable (K)
top    103     expiry pointer moves without a matching index tag            not observable (A)
top    107     every read tag marked as a real read                         not observable (K)
=====  ======  ===========================================================  ==========================

Caught: quadrant 28 of 30 (93.3%) and 18 of 20 in control logic (90.0%); top 27 of 30 (90.0%)
and 16 of 20 (80.0%); the bars are 85% and 70%. Reasons A, B, E, G and H are given for release
1.0 below.

I. An entry's number is written by the push that makes it valid, and the queue's count, which
has its reset, lets the head read no entry before that.

J. No run of the testbench sets ``QUAD_RESET`` of quadrant 0, so the mutant is not seen: the
``isolate_queued`` run restarts quadrant 2 by it, and isolates quadrant 1. This needs a run that restarts
quadrant 0, which the locked testbench of this release cannot take; it is listed as open.

K. A read slot without a scan issues no SRAM read, so the collar's read valid stays low and no
match can follow, and the last flag of such a tag is low, so it ends no scan.

Release 1.0
-----------

The mutants check draws 30 mutants over all modules and 20 more in control logic at each
level. The quadrant is checked through the top's testbench, with each of its mutants
placed in all four quadrant instances. The last whole sign-off of each level, which
passed on the layouts of commit 2763718 (``signoff run signoff/eoc_quadrant.toml`` and
``signoff run signoff/recife_eoc.toml``), left 8 survivors in the quadrant and 6 in the
top. Each survivor was traced to the ports of the design. Two needed a better test, one
a planted SRAM fault in another macro, and eleven can't be seen at any port at legal
settings.

Added checks
------------

Mutant 104 of the quadrant makes a stale setup request hold its first group. Once a
request has left its queue, the request register keeps the contents of the second queue
slot, which is never loaded because triggers reach a region at least four cycles apart.
The expiry therefore stops for good at that one group number, the buffer fills 128
crossings later and every later window is flagged. The stale group number is arbitrary,
so the ``apb_clk_held`` run now ends with a full turn of the crossing counter (4,256
crossings) at full rate with a trigger every 100 cycles. Every frame must have all
quadrants present, nothing truncated or lost, and no buffer overflow flag. The mutant
fails it with::

  ERROR at 116856000 ps, cycle 17714 (t 17156): frame 158 quadrant 0 has the buffer overflow flag: 278c0200

Mutant 91 of the top lets the BIST engine's timer run in every state, so the settle and
drain times change and ``STATUS.done`` comes up at another cycle. The ``bist`` run now
times each BIST run from the cycle in which ``mx_ready`` falls, which marks BIST coming
into force at the regions. By the specification, done follows ``bist_clear`` by
1 + 16 + 6,144 + 32 cycles, which is 6,190 cycles after ``mx_ready`` falls (6,187 seen).
A status read is placed so that the clk side samples it 10 cycles before that point, or
10 cycles after it, with done expected low or high. A status read samples the clk side 19
cycles after the testbench drives ``psel`` on a ``pclk`` edge (two ``pclk`` edges, then
the request synchronizer), which leaves 4 to 8 cycles of margin on either side. One read
takes about 56 cycles, so each BIST run can take only one of the two reads. The run
therefore restarts BIST once after the clean run and once after the faulty one, and the
four BIST runs alternate early and late reads. The restarts also check that the same pass
flags are found again. The mutant fails with::

  ERROR at 190183000 ps, cycle 30429 (t 29871): STATUS 00000005 sampled 6196 cycles after mx_ready fell: BIST not done in time

Survivors
---------

=====  ======  ===========================================================  ==========================
level  number  change                                                       result
=====  ======  ===========================================================  ==========================
quad   14      tag of index entry 1 reloaded in every cycle                 not observable (A)
quad   18      expiry ignores held groups                                   not observable (B)
quad   22      a BIST miscompare sets the pass flag of region 3             killed, ``bist`` (C)
quad   27      expiry ignores groups held by the scan queue                 not observable (B)
quad   91      drop flag of an index entry never set                        not observable (B)
quad   97      ``check`` loaded in every cycle except the request's pop     not observable (D)
quad   104     stale setup request holds its group                          killed, ``apb_clk_held``
quad   110     collar reads its SRAM in every BIST cycle without a write    not observable (E)
top    17      one staging word's clock gate on the inverted clock          not observable (F)
top    20      quadrant 1 scan chain output stuck at 0 before its AND gate  not observable (G)
top    91      BIST timer counts in every state                             killed, ``bist``
top    93      order queue of quadrant 3 pushes when full                   not observable (H)
top    102     expiry pointer moves without a matching index tag            not observable (A)
top    108     ``check_first_expired`` loaded except at the pop             not observable (D)
=====  ======  ===========================================================  ==========================

A. Both mutants differ only when an index lookup reaches a group 31 or more groups
behind the current one, where the entry has been reused or carries another tag. A setup
looks back at most (L + 3)/4 + 2 groups. The expiry group lags furthest when six
triggers on consecutive crossings each scan 16 entries, so that the last scan holds its
first group for 5 x 8 + 8 crossings after its trigger. The expiry then lags the current
crossing by at most L + 48 crossings, 120 crossings or 30 groups at L = 72, and the
``burst`` run drives exactly that case.

B. Holding a group only matters once the write pointer comes round to its data, that is
when the buffer is full. At legal settings the data that must stay fit in 256 entries
(see the latency limit in the specification), so the buffer never fills, no write
reaches held data and no hit is dropped. Removing the hold frees space earlier, and the
drop flag is never needed.

C. The pass flag differs only after a miscompare in a region 3 collar, and the ``bist``
run planted its fault in SRAM 9 (quadrant 2, region 1). The quadrant's design
description now gives the run ``+sram_fault=3,37,13,1`` (quadrant 0, region 3), while the
top keeps SRAM 9, so that the two levels plant their faults in different regions. The
mutant then fails the ``bist`` run, and the unmutated design passes it.

D. A setup request enters the register in its arrival cycle and pops three cycles later,
and no other request can arrive in between, so loading one cycle early takes the same
request. The expiry group can move between the two loads only by one step, and the
expiry rule uses the same L as the request, so that step never passes the group before
the request's window. The request's own first group is held. Neither expiry comparison
of the request can therefore change.

E. An idle BIST cycle then reads the address of the operation before it. Each compared
read is followed by a write, which leaves the macro's output alone, or by an idle read
of the same address, so the captured word is unchanged. Outside BIST the mutant has no
effect.

F. The staging register then loads half a cycle early, with the same data. A staged
word is read only after the context's scans have ended, never in the cycle in which it
is written.

G. The quadrant's scan outputs are tied low in the RTL, so the pin already carries 0
until the chains are stitched in the layout, where the scan shift check covers it.

H. The order queue has the depth of the top's trigger queue, and a trigger reaches a
quadrant only while the top holds its entry, so the queue is never full when a trigger
arrives.

Figures
-------

The counts after come from the whole runs ``signoff run signoff/eoc_quadrant.toml
--record`` and ``signoff run signoff/recife_eoc.toml --record`` on the layouts of commit
2763718 with the strengthened testbench, which both passed.

============  ============  ======================  ======================  ============
level         draw          survivors before        survivors after         caught after
============  ============  ======================  ======================  ============
eoc_quadrant  all 30        4 (14, 18, 22, 27)      3 (14, 18, 27)          90.0%
eoc_quadrant  control 20    4 (91, 97, 104, 110)    3 (91, 97, 110)         85.0%
recife_eoc    all 30        2 (17, 20)              2 (17, 20)              93.3%
recife_eoc    control 20    4 (91, 93, 102, 108)    3 (93, 102, 108)        85.0%
============  ============  ======================  ======================  ============

The testbench passed all twelve runs at both levels. Its runs take 6.6 s of simulation
in all at the top (5.6 s before) and 6.6 s at the quadrant (6.3 s before). Coverage is
unchanged: 98.25% of lines and 97.24% of branches at the top, 98.46% and 97.78% at the
quadrant. All twelve runs also pass in the four-state simulator.

This record's own runs left out gate-level simulation of the new checks (``gatesim``), the
rest of the sign-off and the memory BIST check on the routed netlists, which runs the ``bist``
run. Every whole sign-off since, at both levels, ran ``gatesim`` and passed it, and the own
netlist BIST check passed on the same layouts (run table, rows from "transitions" on). The
mutant of the BIST timer fails one of the four reads (the late read of the faulty run). Which
read catches it depends on the timer's phase at each start, so a change to the run's timing
ahead of BIST can move the catch or lose it. The run table of the Recife-EOC Specification
(Verification, Runs) describes the full turn in ``apb_clk_held`` and the BIST timing and
restarts in ``bist``.
