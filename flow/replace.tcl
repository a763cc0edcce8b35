source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 1_floorplan

# scan flops go in before the grid, which the replacement does not survive
set hook $::env(FLOW_ROOT)/flow/scan_replace.tcl
if {[file exists $hook]} {
  source $hook
} else {
  puts "SCAN-SKIPPED: flow/scan_replace.tcl is missing, so $::level keeps its plain flops"
  set record [open $reports/2_scan_replace.skipped w]
  puts $record "flow/scan_replace.tcl is missing"
  close $record
}

save_stage 2_scan_replace
