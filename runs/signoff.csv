name,figure,value
eoc_quadrant,bench_trigger_period_cycles,160
eoc_quadrant,cell_area_um2,1.0516e+06
eoc_quadrant,core_area_um2,1.8888e+06
eoc_quadrant,die_area_um2,1.9223e+06
eoc_quadrant,excepted_endpoints,256
eoc_quadrant,exceptions,6
eoc_quadrant,hold_slack_ns,0.060645
eoc_quadrant,multicycles,3
eoc_quadrant,period_ns,6.25
eoc_quadrant,power_mw,28.544
eoc_quadrant,setup_slack_ns,1.1895
eoc_quadrant,synth_cells,27926
eoc_quadrant,timed_endpoints,49906
eoc_quadrant,wire_length_um,3.0353e+06
recife_eoc,bench_trigger_period_cycles,160
recife_eoc,cell_area_um2,464027
recife_eoc,core_area_um2,8.99499e+06
recife_eoc,die_area_um2,9.06875e+06
recife_eoc,excepted_endpoints,3864
recife_eoc,exceptions,18
recife_eoc,hold_slack_ns,0.072316
recife_eoc,max_delays_ns,6.25
recife_eoc,multicycles,3
recife_eoc,period_ns,6.25
recife_eoc,power_mw,158.432
recife_eoc,setup_slack_ns,0.443106
recife_eoc,synth_cells,18247
recife_eoc,timed_endpoints,22337
recife_eoc,wire_length_um,2.15623e+06
