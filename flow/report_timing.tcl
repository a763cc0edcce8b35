source $::env(FLOW_ROOT)/flow/common.tcl
set stage $::env(FLOW_STAGE)
load_stage $stage

# ideal clocks until the tree is built; uncertainty and derates come from the constraints
estimate_parasitics -placement

set report $reports/${stage}_timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report
report_checks -path_delay max -format end -group_path_count 200 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_design_area
report_design_area >> $report
