source $::env(FLOW_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage 11_eco

# One corner a session, so that no other corner's delays leak into the view. The SPEF of each
# corner is the router's own extraction with the platform's rule file, not sign-off's
# extraction, set to sign-off's wire settings: the via resistances of the kit's technology LEF,
# where the platform's wire values set a tenth of them, and the nominal rules' capacitance times
# 1.12 at the slow corner and 0.88 at the fast one, carried in the file's capacitance unit.
set views $::env(FLOW_VIEWS)
file mkdir $views
foreach {layer ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${::level}_$corner.nominal.spef

set input [open $views/${::level}_$corner.nominal.spef]
set text [read $input]
close $input
file delete $views/${::level}_$corner.nominal.spef
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text] != 1} {
  error "no '*C_UNIT 1 PF' line in the extraction of $corner"
}
set output [open $views/${::level}_$corner.spef w]
puts -nonewline $output $text
close $output

read_spef $views/${::level}_$corner.spef
write_timing_model -library_name ${::level}_$corner -cell_name $::level $views/${::level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $views/$::level.lef
}
