source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 6_detail_place

# one corner a session, so that no other corner's delays leak into the view
set views $::env(FLOW_VIEWS)
file mkdir $views
estimate_parasitics -placement
write_timing_model -library_name eoc_quadrant_$corner -cell_name eoc_quadrant $views/eoc_quadrant_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $views/eoc_quadrant.lef
}
