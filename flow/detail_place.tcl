source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 5_scan_stitch

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

report_design_area
save_stage 6_detail_place
