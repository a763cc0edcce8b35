Electrical repair and hold on the link outputs
==============================================

The first whole sign-off runs failed electrical at both levels and slack at the top (see
the run records "First whole sign-off of the quadrant" and "First whole sign-off of the top"), and flat timing missed hold on the
top's link outputs at the fast corner by 0.062 ns.

Causes: repair at global route ran only when timing failed, so nets that placement had
estimated short were never checked once routed, and sign-off's extraction is about 11% heavier
than the flow's; nets behind scan_en and scan_mode were never repaired, because the functional
constraints hold them at 0, yet they switch in shift mode; no stage buffered the ports, and
setup repair removed buffers. For hold, the router's mean-arrival reference averaged only the
top's own registers (the quadrant is a macro there) and shared the center clock tap with the
launching registers, so 0.149 ns of common path was credited that flat timing does not give.

Fixes: electrical repair with 20% slew and capacitance margins at every stage, again with the
scan case analysis lifted, and always in the ECO on extracted wires; a buffer on every port,
including those that buffer_ports skips; the minimum output delay of the link outputs
tightened by 0.2 ns in every hold repair.

=======================================  =========================  =====================
figure                                   before                     after
=======================================  =========================  =====================
quadrant slew over limit                 7 pins (2.781 ns)          0
quadrant ports without buffer            11                         0
top ports without buffer                 182                        0
quadrant setup / hold (sign-off)         +0.361 / +0.080            +0.692 / +0.072
top setup / hold (sign-off)              -0.095 / +0.064            +0.345 / +0.059
top flat hold, fast corner               -0.062 ns                  +0.063 ns
=======================================  =========================  =====================

The port buffers add 190 cells in the quadrant and 280 at the top. One run in a separate build
folder left 4 Metal3 spacing violations at quadrant 0's east edge and 3 antenna nets at the top;
the rebuild of both levels from the same files routed with 0 violations and 0 antenna nets, so
the result depends on the run and is watched in CI.
