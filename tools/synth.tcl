set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

set_thread_count $env(SYNTH_THREADS)

# slow corner, macros last so that the standard cells set the units
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)

# registers stay as written so that the layout and the equivalence check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top]
foreach module $env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)
link_design $top

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# clamp AND cells stay as written (not their enable registers); the source's clock gates are kept and more are inferred
set clamps [get_cells -quiet {*u_clamp*u_and* *scan_gate*u_and*}]
if {[llength $clamps] > 0} {
  set_dont_touch $clamps
}
set_clock_gating -cells sg13g2_slgcp_1

synthesize -stages $env(SYNTH_STAGES)
report_results

write_netlist $out
report_cell_usage -flat > $env(SYNTH_COUNTS)
