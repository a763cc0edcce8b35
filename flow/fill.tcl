source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 9_detail_route

# plain fill: the decap cells break the Metal1 spacing rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage 10_fill
