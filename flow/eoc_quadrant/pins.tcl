# Pins reach into the block, so that the top's wires find them clear of the block's own wiring
# behind them, which its abstract shows as obstruction. The block's router reaches an interface
# pin at its middle, by a via with a patch of Metal3 for the minimum area that runs 0.4 um
# further out: with 2 um pins that patch ended 0.6 um short of the edge, and the top's wires
# broke Metal3 spacing to it at four of Q0's pins. Interface pins are 4 um deep.
set pin_depth 2.0
set interface_depth 4.0

# matrix pins on the top edge, right of their region's SRAM, towards the region's matrix columns
set pin_pitch 2.4
for {set region 0} {$region < 4} {incr region} {
  set x [expr {round(([lindex $sram_box($region) 2] + $halo + 4) / 0.48) * 0.48}]
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "mx_data\[[expr {32 * $region + $bit}]\]"
  }
  lappend names "mx_valid\[$region\]" "mx_ready\[$region\]"
  foreach name $names {
    place_pin -pin_name $name -layer Metal4 -location [list $x $die_height] -pin_size [list 0.2 $pin_depth] \
      -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
}

place_pin -pin_name clk -layer Metal4 -location [list [expr {$die_width / 2}] 0] -pin_size [list 0.2 $pin_depth] \
  -force_to_die_boundary

# interface to the top on the east edge, near the bottom corner
set interface {}
foreach pattern {out_valid out_start out_data* out_ready rst_n bx_start bx_count* trig_valid trig_tag*
                 cfg_latency* cfg_window* bist_active bist_clear bist_write bist_read bist_addr*
                 bist_pattern* bist_pass* scan_en scan_mode scan_in* scan_out*} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  lappend interface {*}[lsort -dictionary $names]
}
set y 6.3
foreach name $interface {
  place_pin -pin_name $name -layer Metal3 -location [list $die_width $y] -pin_size [list $interface_depth 0.2] \
    -force_to_die_boundary
  set y [expr {$y + 0.84}]
}
if {$y > 120} {
  error "interface pins reach [format %.1f $y] um on the east edge"
}

set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE" && [$term getSigType] ne "POWER" && [$term getSigType] ne "GROUND"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: $unplaced"
}
