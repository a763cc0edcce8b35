source $::env(FLOW_ROOT)/flow/common.tcl

read_physical
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design eoc_quadrant
read_constraints

# Outline 3211.68 x 565 um, 147 rows of 3.78 um. Four quadrants take the die's 14510 um less
# two channels of 29.76 um and a top center of about 1650 um at 62%. The width is a multiple of
# 0.96 um, so that the clock pin at the middle lies on a Metal4 track.
set die_width 3211.68
set die_height 565
set core_x 2.88
set core_y 3.78
set rows 147
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$core_y + $rows * 3.78}]]
make_flow_tracks
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

source $::env(FLOW_ROOT)/flow/eoc_quadrant/macros.tcl
source $::env(FLOW_ROOT)/flow/eoc_quadrant/pins.tcl

# clamp gates of the level, if any, keep their cells
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_clamp*u_and* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

report_design_area
save_stage 1_floorplan
