source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 4_global_place

# chains are ordered by the places of the first global placement
# ODB refuses to reconnect a pin of a held instance, and a chain end may be the data input of
# a held scan-output gate, so the holds are lifted while the chains are stitched
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
set hook $::env(FLOW_ROOT)/flow/scan_stitch.tcl
if {[file exists $hook]} {
  source $hook
} else {
  puts "SCAN-SKIPPED: flow/scan_stitch.tcl is missing, so $::level has no scan chains"
  set record [open $reports/5_scan_stitch.skipped w]
  puts $record "flow/scan_stitch.tcl is missing"
  close $record
}

foreach inst $held {
  $inst setDoNotTouch 1
}

save_stage 5_scan_stitch
