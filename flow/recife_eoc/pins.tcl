# matrix pins on the top edge under their columns: region g spans 906.25 g .. 906.25 (g + 1) um
set column_span [expr {$die_width / 16.0}]
for {set region 0} {$region < 16} {incr region} {
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "mx_data\[[expr {32 * $region + $bit}]\]"
  }
  lappend names "mx_valid\[$region\]" "mx_ready\[$region\]"
  set pitch [expr {$column_span / [llength $names]}]
  set x [expr {$column_span * $region + $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal4 -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# The bottom edge keeps the pins of release 1.2, on which chip assembly's frame is drawn; the
# clock lies at the middle of the center and the other ports beside it. The table was written
# by scripts/pin_table.py from that release's hand-off LEF.
set table [open $::env(FLOW_ROOT)/flow/recife_eoc/bottom_pins.tsv]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string match "pin\t*" $line]} {
    continue
  }
  lassign [split $line \t] name layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
close $table
foreach term [$block getBTerms] {
  if {[$term getSigType] in {SIGNAL CLOCK} && [$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place on the edges"
  }
}
