source $::env(FLOW_ROOT)/flow/common.tcl

read_physical
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design recife_eoc
read_constraints

# die 14510 x 655.24 um (specification, Floorplan, Sizes). The core spans the whole width,
# because the outer quadrants touch the die's ends; rows run on the 3.78 um grid, nine in the bottom strip and four in the top strip.
set die_width 14510
set die_height 655.24
set core_y 3.78
set rows 172
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_y $die_width [expr {$core_y + $rows * 3.78}]]
make_flow_tracks
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

source $::env(FLOW_ROOT)/flow/recife_eoc/macros.tcl
source $::env(FLOW_ROOT)/flow/recife_eoc/pins.tcl

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_clamp*u_and* [$inst getName]] || [string match *scan_gate*u_and* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

report_design_area
save_stage 1_floorplan
