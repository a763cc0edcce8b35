source $::env(FLOW_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage 11_eco {slow fast}

extract_wires
report_stage 12_final
detailed_route -check_only -output_drc $reports/12_final_drc.rpt
puts "route violations [detailed_route_num_drvs]"
check_antennas -report_file $reports/12_final_antennas.rpt
check_placement -verbose
puts "ports without a buffer: [llength [bare_ports]]"

# netlist without fill, and the constraints as the routed level reads them
set views $::env(FLOW_VIEWS)
file mkdir $views
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$::level.v
write_sdc $views/$::level.sdc
