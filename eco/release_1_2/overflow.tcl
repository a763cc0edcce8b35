source $::env(FLOW_ROOT)/flow/common.tcl

# Global route overflow of a routed top, measured afresh with the settings of the global
# route stage, so that the top of release 1.1 and its link test ECO compare alike. The
# database is read and nothing is saved.
read_physical
read_db $::env(FLOW_OVERFLOW_DB)
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 100 -congestion_report_file $::env(FLOW_OVERFLOW_REPORT)
