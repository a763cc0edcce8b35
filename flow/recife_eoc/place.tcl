source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 3_pdn

global_placement -timing_driven -density 0.7 -random_seed 1
save_stage 4_global_place
