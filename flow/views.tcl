source $::env(FLOW_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage 11_eco

# one corner a session, so that no other corner's delays leak into the view
set views $::env(FLOW_VIEWS)
file mkdir $views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${::level}_$corner.spef
read_spef $views/${::level}_$corner.spef
write_timing_model -library_name ${::level}_$corner -cell_name $::level $views/${::level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $views/$::level.lef
}
