# Sign-off extracts with the via resistances of the kit's technology LEF and takes the slow and
# fast corners' capacitance as the nominal rules' times 1.12 and 0.88. The top's wires run for
# millimetres, and on the nominal extraction its routed stages read up to 0.3 ns more setup
# slack than sign-off, so they take both. The quadrant and the hand-off views keep the nominal
# extraction (run record "Flow against sign-off on the top's long wires").

# The platform's wire values set a tenth of the LEF's via resistance.
foreach {layer ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/wires.spef

# each corner reads a copy whose capacitance unit carries the factor
set input [open $results/wires.spef]
set text [read $input]
close $input
foreach scene [sta::scenes] {
  set name [$scene name]
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $name]
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled] != 1} {
    error "no '*C_UNIT 1 PF' line in $results/wires.spef"
  }
  set output [open $results/wires_$name.spef w]
  puts -nonewline $output $scaled
  close $output
  read_spef -corner $name $results/wires_$name.spef
}
