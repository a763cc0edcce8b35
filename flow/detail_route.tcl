source $::env(FLOW_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage 8_global_route {slow fast}

route_in_detail $reports/9_detail_route_drc.rpt
puts "route violations [detailed_route_num_drvs]"
check_antennas -report_file $reports/9_detail_route_antennas.rpt

extract_wires
report_stage 9_detail_route
save_stage 9_detail_route
