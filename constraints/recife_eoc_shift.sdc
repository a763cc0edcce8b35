set clk_period 50.0
set pclk_period 50.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.19 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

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
set pclk_at [at_mean_arrival pclk]

# matrix
set matrix_in [get_ports {mx_valid[*] mx_data[*]}]
set_input_delay {*}$clk_at -max 2.5 $matrix_in
set_input_delay {*}$clk_at -min 0.0 $matrix_in
set_output_delay {*}$clk_at -max 2.5 [get_ports {mx_ready[*]}]
set_output_delay {*}$clk_at -min 0.0 [get_ports {mx_ready[*]}]

# trigger and counter reset
set_input_delay {*}$clk_at -max 3.1 [get_ports {ttc_trigger ttc_count_reset}]
set_input_delay {*}$clk_at -min 0.0 [get_ports {ttc_trigger ttc_count_reset}]

# links
set links [get_ports {link_data[*] link_valid[*] link_phase}]
set_output_delay {*}$clk_at -max 2.8 $links
set_output_delay {*}$clk_at -min 0.0 $links

# apb on pclk
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_at -max 25.0 $apb_in
set_input_delay {*}$pclk_at -min 0.0 $apb_in
set_output_delay {*}$pclk_at -max 25.0 $apb_out
set_output_delay {*}$pclk_at -min 0.0 $apb_out

# scan data, a fifth of the period of the chain's clock on each side
set clk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17}
set clk_scan_in [get_ports [lmap chain $clk_chains { string cat scan_in\[$chain\] }]]
set clk_scan_out [get_ports [lmap chain $clk_chains { string cat scan_out\[$chain\] }]]
set pclk_scan_in [get_ports {scan_in[18]}]
set pclk_scan_out [get_ports {scan_out[18]}]
set_input_delay {*}$clk_at -max [expr {0.2 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_at -min 0.0 $clk_scan_in
set_output_delay {*}$clk_at -max [expr {0.2 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_at -min 0.0 $clk_scan_out
set_input_delay {*}$pclk_at -max [expr {0.2 * $pclk_period}] $pclk_scan_in
set_input_delay {*}$pclk_at -min 0.0 $pclk_scan_in
set_output_delay {*}$pclk_at -max [expr {0.2 * $pclk_period}] $pclk_scan_out
set_output_delay {*}$pclk_at -min 0.0 $pclk_scan_out

# asynchronous resets
set max_delay 6.25
set resets [get_ports {rst_n presetn}]
# rst_n and presetn are asynchronous. scan_mode passes them straight to the reset pins of their domain, so
# they are bounded to one functional clk period there, and removal is not checked against an unrelated edge.
set_max_delay $max_delay -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# clk and pclk crossings
# clk and pclk are asynchronous in shift too, and no chain crosses between them. The functional crossings keep
# their bound of one functional clk period in each direction and have no hold check.
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
