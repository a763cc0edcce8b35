source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 9_detail_route

# Decap cells where the routed Metal1 leaves them room, narrow fillers elsewhere. The router's
# filler placement keeps decap clear of the wires; decap dropped under routed Metal1 without
# that breaks the kit's rule M1.b (run record "Decap cells and the kit's DRC"). The 8- and
# 4-site fillers are left out because they would take the decap's places.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage 10_fill
