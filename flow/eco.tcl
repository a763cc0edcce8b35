source $::env(FLOW_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage 10_fill {slow fast}
set_hold_margins

extract_wires
report_stage 11_eco_before

# Slew and load are repaired on the extracted wires in every run, and timing where it still
# fails. Cells that the repair leaves alone are locked while the new and resized ones are
# legalized, and their wires stay; the router then mends the nets that changed.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "eco: $electrical slew, load and fanout violations, [llength [bare_ports]] ports without a buffer"
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_electrical
# A setup repair that ends short strips long rebuffer chains, which leaves their loads on
# one driver: slew and load are repaired again after it. The top keeps 0.1 ns of setup and
# 0.05 ns of hold in hand on the extracted wires, so that sign-off reads at least the slack
# of the release before (+0.231 ns and +0.071 ns), where the first layouts of this release
# read +0.181 ns and +0.056 ns.
set setup_target [expr {$::level eq "recife_eoc" ? 0.1 : 0.0}]
if {[sta::worst_slack -max] < $setup_target} {
  repair_setup -few_cells -setup_margin $setup_target
  repair_electrical
}
# hold is repaired to the margin of the routing stages, not only where it fails: a routed
# quadrant with 0.003 ns left kept it, and sign-off reads a few ps either way
set hold_target [expr {$::level eq "recife_eoc" ? 0.05 : 0.03}]
if {[worst_hold] < $hold_target} {
  repair_hold $hold_target
}
buffer_bare_ports
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
keep_off_quadrants
ease_bottom_edge
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
route_in_detail $reports/11_eco_drc.rpt
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
puts "route violations [detailed_route_num_drvs]"
extract_wires

report_stage 11_eco
save_stage 11_eco
