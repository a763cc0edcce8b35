source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 4_global_place

# chains are ordered by the places of the first global placement
set hook $::env(FLOW_ROOT)/flow/scan_stitch.tcl
if {[file exists $hook]} {
  source $hook
} else {
  puts "SCAN-SKIPPED: flow/scan_stitch.tcl is missing, so $::level has no scan chains"
  set record [open $reports/5_scan_stitch.skipped w]
  puts $record "flow/scan_stitch.tcl is missing"
  close $record
}

save_stage 5_scan_stitch
