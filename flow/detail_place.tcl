source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 5_scan_stitch

# one tie cell for each load, kept apart, so that repairs no longer merge them into one net
repair_tie_fanout -separation 1

# A buffer at every port, scan ports and ports under case analysis too. At the top, a port that
# meets only a quadrant pin has the quadrant's own port buffer behind it.
if {[llength [get_cells -quiet -filter "ref_name == eoc_quadrant" *]] == 0} {
  buffer_ports -inputs -outputs
}
buffer_bare_ports

# Slew and load keep a fifth of each limit in hand for what routing and the sign-off
# extraction, about 11% above the flow's, add.
estimate_parasitics -placement
repair_electrical
repair_timing -setup
buffer_bare_ports
detailed_placement
improve_placement
check_placement -verbose

report_design_area
save_stage 6_detail_place
