set period 50.0

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode holds the scan enable and scan mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# Data transitions within 1.0 ns, well inside the kit's 2.5 ns: a weak driver on a long net
# otherwise stretches its edge to 1.7 ns, and sign-off's extraction stretches it further.
# Nets held constant by tie cells switch never and keep the kit's limit.
set_max_transition -data_path 1.0 [all_clocks]

source /opt/signoff/sdc.tcl
set clk_at [at_mean_arrival clk]

# matrix, through the top strip
set matrix_in [get_ports {mx_valid[*] mx_data[*]}]
set_input_delay {*}$clk_at -max 3.6 $matrix_in
set_input_delay {*}$clk_at -min 0.0 $matrix_in
set_output_delay {*}$clk_at -max 3.6 [get_ports {mx_ready[*]}]
set_output_delay {*}$clk_at -min 0.0 [get_ports {mx_ready[*]}]

# distribution from the channel registers
set distribution [get_ports {rst_n bx_count[*] bx_start trig_valid trig_tag[*] cfg_latency[*] cfg_window[*]
                             bist_active bist_clear bist_write bist_read bist_addr[*] bist_pattern[*]}]
set_input_delay {*}$clk_at -max 2.0 $distribution
set_input_delay {*}$clk_at -min 0.0 $distribution

# stream and pass flags to the top center
set to_center [get_ports {out_valid out_data[*] out_start bist_pass[*]}]
set_output_delay {*}$clk_at -max 3.5 $to_center
set_output_delay {*}$clk_at -min 0.0 $to_center
set_input_delay {*}$clk_at -max 3.5 [get_ports out_ready]
set_input_delay {*}$clk_at -min 0.0 [get_ports out_ready]

# scan data, a fifth of the period on each side
set scan_budget [expr {0.2 * $period}]
set_input_delay {*}$clk_at -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$clk_at -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_at -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_at -min 0.0 [get_ports {scan_out[*]}]
