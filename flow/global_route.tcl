source $::env(FLOW_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage 7_cts {slow fast}
set_hold_margins

# antenna cells and the places to watch, where the level has them
set congestion_cuts {}
set hook $::env(FLOW_ROOT)/flow/$::level/route.tcl
if {[file exists $hook]} {
  source $hook
}

# Capacity kept back for detailed routing: Metal2 and Metal3 carry the pin access beside the
# rows, and crowding them slows the detailed router far more than it gains
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# the last few overflowing edges need more rounds than the router's early end allows
set congestion_report $reports/8_global_route_congestion.rpt
set route_options [list -congestion_iterations 100 -congestion_report_file $congestion_report]
# The router writes the congestion report only when edges end over the adjusted capacity, so
# an earlier run's report is deleted ahead of each route.
proc route_globally {} {
  file delete -force $::congestion_report
  global_route {*}$::route_options
}
route_globally

# Repair on the routes' parasitics and route the changed design again in full, which takes
# seconds, until timing holds; a second route can lead a repaired net round an SRAM. Setup
# keeps 0.1 ns in hand for what extraction adds. The first round always runs, because nets
# that placement took as short can break slew limits once routed.
estimate_parasitics -global_routing
for {set round 1} {$round <= 3} {incr round} {
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts "global route: $electrical slew, load and fanout violations"
  if {$round > 1 && $electrical == 0 && [sta::worst_slack -max] >= 0.1 && [worst_hold] >= 0} {
    break
  }
  puts "global route repair round $round"
  repair_electrical
  repair_setup -setup_margin 0.1
  repair_hold 0.03
  buffer_bare_ports
  keep_off_quadrants
  ease_bottom_edge
  detailed_placement
  route_globally
  estimate_parasitics -global_routing
}
# the router's own count of edges is in the log above; the report lists the gcells
if {[file exists $congestion_report]} {
  set input [open $congestion_report]
  set entries [regexp -all -line {^violation type: } [read $input]]
  close $input
  if {$entries == 0} {
    error "unreadable congestion report $congestion_report"
  }
  puts "global route: gcell edges over the adjusted capacity remain, $entries gcells in $congestion_report"
} else {
  puts "global route: no congestion report, so no gcell edge over the adjusted capacity"
}
report_congestion_cuts $reports/8_global_route_cuts.rpt $congestion_cuts

repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/8_global_route_antennas.rpt

report_stage 8_global_route
save_stage 8_global_route
