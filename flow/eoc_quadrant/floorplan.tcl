source $::env(FLOW_ROOT)/flow/common.tcl

read_physical
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design eoc_quadrant
read_constraints

# Outline 3229.44 x 595.24 um, 155 rows of 3.78 um between insets of 3.78 um below and 5.56 um
# above (specification, Floorplan, Sizes). Four quadrants and the top center share the 14450.48 um
# between the die's two channels, each at about 61.7% of its outline for the placed areas at RTL
# freeze. The width is a multiple of 0.96 um, so that the clock pin at the middle lies on a
# Metal4 track.
set die_width 3229.44
set die_height 595.24
set core_x 2.88
set core_y 3.78
set rows 155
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
