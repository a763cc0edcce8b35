source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 6_detail_place {slow fast}

source $::env(FLOW_ROOT)/flow/$::level/clock.tcl

# port budgets follow the tree: read the constraints again now that it stands
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_hold_margins

estimate_parasitics -placement
repair_electrical
repair_setup
repair_hold 0.03
buffer_bare_ports
keep_off_quadrants
ease_bottom_edge
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_cts
save_stage 7_cts
