name,figure,value
eoc_quadrant,bench_trigger_period_cycles,160
eoc_quadrant,cell_area_um2,1.07949e+06
eoc_quadrant,core_area_um2,1.88875e+06
eoc_quadrant,die_area_um2,1.92229e+06
eoc_quadrant,excepted_endpoints,256
eoc_quadrant,exceptions,6
eoc_quadrant,hold_slack_ns,0.070233
eoc_quadrant,multicycles,3
eoc_quadrant,period_ns,6.25
eoc_quadrant,power_mw,19.0179
eoc_quadrant,setup_slack_ns,1.14636
eoc_quadrant,synth_cells,28401
eoc_quadrant,timed_endpoints,49806
eoc_quadrant,wire_length_um,3.17573e+06
recife_eoc,bench_trigger_period_cycles,160
recife_eoc,cell_area_um2,534076
recife_eoc,core_area_um2,9.43377e+06
recife_eoc,die_area_um2,9.50753e+06
recife_eoc,excepted_endpoints,4012
recife_eoc,exceptions,18
recife_eoc,hold_slack_ns,0.074913
recife_eoc,max_delays_ns,6.25
recife_eoc,multicycles,3
recife_eoc,period_ns,6.25
recife_eoc,power_mw,96.6755
recife_eoc,setup_slack_ns,0.270378
recife_eoc,synth_cells,18561
recife_eoc,timed_endpoints,22561
recife_eoc,wire_length_um,2.33051e+06
recife_eoc_eco,bench_trigger_period_cycles,160
recife_eoc_eco,cell_area_um2,501386
recife_eoc_eco,core_area_um2,9.43377e+06
recife_eoc_eco,die_area_um2,9.50753e+06
recife_eoc_eco,excepted_endpoints,4026
recife_eoc_eco,exceptions,18
recife_eoc_eco,hold_slack_ns,0.070916
recife_eoc_eco,max_delays_ns,6.25
recife_eoc_eco,multicycles,3
recife_eoc_eco,period_ns,6.25
recife_eoc_eco,power_mw,95.5871
recife_eoc_eco,setup_slack_ns,0.230944
recife_eoc_eco,synth_cells,18356
recife_eoc_eco,timed_endpoints,22539
recife_eoc_eco,wire_length_um,2.33539e+06
