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

# clock at the middle of the center's bottom edge, the other ports beside it
set center_middle [expr {($center_left + $center_right) / 2.0}]
place_pin -pin_name clk -layer Metal4 -location [list $center_middle 0] -force_to_die_boundary

set bottom {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend bottom [$term getName]
  }
}
set_io_pin_constraint -pin_names $bottom -region bottom:[expr {$center_left + 50}]-[expr {$center_right - 50}]
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 4
