Flow against sign-off on the top's long wires
=============================================

On the nominal extraction the top's routed stages read setup about 0.3 ns above sign-off on the
paths with long wires (run record "Tap delay chains ahead of the tap drivers", section "Flow
against sign-off"). This record gives the cause, found on the top's layout of commit 7bf8ff4 and
sign-off's reports on it, and the model of the routed wires that the top's stages now take.

Cause
-----

Sign-off extracts with the same rules file as the flow. Its extraction script sets the via
resistances of the kit's technology LEF (20 ohm for ``Via1`` to ``Via4``, 4 and 2.2 ohm for
``TopVia1`` and ``TopVia2``) before it extracts, and its corners check states::

  IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

Its SPEF of the slow corner carries the factor in its unit (``*C_UNIT 1.12 PF``). The flow's
sessions source the platform's wire values, which set the vias to a tenth of the LEF's (2 ohm
for ``Via1`` to ``Via4``), and read the nominal capacitance at both corners. Net by net, the
flow's SPEF of the same layout had 3.7 times less resistance in all than sign-off's, and 1.5 to
3.9 times less on nets over 20 fF. With the LEF's via resistances the two agree within 0.5% on
resistance, and sign-off's capacitance over 1.12 is within 1% of the flow's on nets over 60 fF.
The flow reads short nets heavier (12% under 5 fF, 5% from 5 to 20 fF).

Read with sign-off's own SPEF files, the flow's session times these paths 0.037 to 0.114 ns
below sign-off (mean 0.092 ns), so the flow's timer is itself a little pessimistic. The quadrant,
whose worst paths have short nets only, is within 0.03 ns of sign-off on the nominal extraction.

The change
----------

The top's routed stages (detailed routing, ECO, final report) extract with the LEF's via
resistances and read each corner's SPEF with its capacitance times 1.12 (slow) or 0.88 (fast),
as sign-off does (``flow/recife_eoc/wires.tcl``, which ``extract_wires`` takes when a level has
one). The quadrant and the hand-off views of both levels keep the nominal extraction. A SPEF
view is the extraction without a corner factor, which its reader applies as sign-off does, and
the views are written by a stage that both levels share.

Figures
-------

``make correlate-top`` times the routed top against sign-off's 20 worst endpoints of each check.
Differences are flow slack less sign-off's, in ns, on the layout of commit 7bf8ff4.

=====================================  ========================  ========================
check (20 worst endpoints)             nominal: max, mean, min   model: max, mean, min
=====================================  ========================  ========================
setup ``func``, slow                   +0.300, +0.111, +0.034    -0.072, -0.152, -0.196
setup ``shift``, slow                  +0.161, +0.151, +0.142    -0.153, -0.155, -0.158
hold ``func``, fast                    +0.001, -0.008, -0.054    -0.000, -0.012, -0.062
=====================================  ========================  ========================

The worst ``func`` path (``u_quadrant_3/out_valid`` to ``u_frame_builder.u_receive_fifo_3.out_ready``)
reads +0.815 ns nominal, +0.395 ns with the model and +0.514 ns at sign-off. Candidates timed on
the same layout:

=========================================  =========================  =========================
model of the top's wires                   ``func`` setup             ``shift`` setup
=========================================  =========================  =========================
vias of the LEF only                       +0.224, +0.057, -0.035     +0.099, +0.094, +0.083
capacitance times 1.12 and 0.88 only       -0.005, -0.095, -0.142     -0.091, -0.094, -0.096
both (taken)                               -0.072, -0.152, -0.196     -0.153, -0.155, -0.158
sign-off's own SPEF files                  -0.037, -0.092, -0.114     -0.076, -0.079, -0.080
=========================================  =========================  =========================

The capacitance factor alone comes nearer, but only because the flow's heavier short nets make up
for the vias that it leaves ten times too light, and a path with more vias on long nets would read
optimistic. Both parts are taken, and the flow stays 0.07 to 0.20 ns below sign-off.

Layout built with the model
---------------------------

``make flow`` on 4 threads rebuilt the quadrant, whose results (DEF, views, reports) are the same
bit for bit as before the change and as those of commit 7bf8ff4; only the GDS time stamps differ.
The top's databases up to fill are the same as before, but for the via resistances that the
detailed routing database stores. The top's ECO then read setup
+0.395 ns and hold +0.011 ns (an SRAM input, which keeps the flow's 0.15 ns margin), and added
4 buffers for load and 78 hold buffers. Final report: setup +0.394 ns, hold +0.072 ns, 0 route
violations.

Not checked: sign-off's timing on the layout built with the model, and the own flat timing check,
which reads the nominal hand-off SPEF of both levels.
