name,figure,value
eoc_quadrant,bench_trigger_period_cycles,160
eoc_quadrant,cell_area_um2,1.08196e+06
eoc_quadrant,core_area_um2,1.7814e+06
eoc_quadrant,die_area_um2,1.8146e+06
eoc_quadrant,excepted_endpoints,256
eoc_quadrant,exceptions,6
eoc_quadrant,hold_slack_ns,0.076928
eoc_quadrant,multicycles,3
eoc_quadrant,period_ns,6.25
eoc_quadrant,power_mw,31.3958
eoc_quadrant,setup_slack_ns,0.595089
eoc_quadrant,synth_cells,27926
eoc_quadrant,timed_endpoints,49906
eoc_quadrant,wire_length_um,3.24237e+06
