First placement at 6.25 ns
==========================

Both levels were synthesized and placed on the plan's floorplan at the real clock, with five
contexts, scan flops swapped in after the floorplan and chains stitched after global placement.
The quadrant met timing at placement with 1.535 ns to spare. The top missed by 0.084 ns, within
the 0.31 ns allowed at this stage.

======================================================  =========  ============
path (top)                                              run        slack (ns)
======================================================  =========  ============
u_frame_builder.u_receive_fifo_3.read_pointer[2] to     first      -0.084
u_frame_builder.word_data[9] (word-select mux, about
30 cells)
u_reset_ctrl.isolation[q] through u_clamp_q to          earlier    -0.83
mx_ready[*] (the enable crossed up to 7 mm)             RTL
======================================================  =========  ============

The word-select path was cut by a registered head word in the receive FIFO (worst word_data
slack then +1.26 ns at synthesis). The isolation enable now has a register inside each clamp,
beside its AND cells, so the long wire is a full register-to-register cycle (+5.46 ns). The
builder-output to link-FIFO choice (+0.20 ns at synthesis) got a skid buffer at the link assigner.

Not checked at this stage: clock trees (ideal clocks), routing, IR drop.
