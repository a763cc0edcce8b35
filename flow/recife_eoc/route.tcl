set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The quadrant's abstract has no antenna values, so a net across its edge can break the rule
# while check_antennas passes. An antenna diode goes beside each of the quadrant's inputs and
# beside each gate that a quadrant output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  set name antenna_block_$::diodes
  incr ::diodes
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  place_inst -name $name -location [list [expr {round($x / 0.48) * 0.48}] [expr {round($y / 3.78) * 3.78}]] -status PLACED
  [$inst findITerm A] connect $net
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eoc_quadrant"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
        }
      }
    }
  }
}
puts "antenna diodes at the quadrants: $diodes"
# a port whose net now holds a diode beside the quadrant pin gets its own buffer
buffer_bare_ports
global_connect
keep_off_quadrants
ease_bottom_edge
detailed_placement
check_placement -verbose

# cuts for the congestion report: the bottom strip along its length, both channels where the
# interface signals of Q0 and Q3 run down, and the top strip at the center
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eoc_quadrant" && [regexp {quadrant[^0-9]*([0-9]+)} [$inst getName] -> quadrant]} {
    set box [$inst getBBox]
    set quadrant_span($quadrant) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    set strip_bottom [expr {[$box yMin] / double($dbu)}]
    set strip_top [expr {[$box yMax] / double($dbu)}]
  }
}
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set middle(q1) [expr {([lindex $quadrant_span(1) 0] + [lindex $quadrant_span(1) 1]) / 2}]
set middle(q2) [expr {([lindex $quadrant_span(2) 0] + [lindex $quadrant_span(2) 1]) / 2}]
set channel_west [list [lindex $quadrant_span(0) 1] [lindex $quadrant_span(1) 0]]
set channel_east [list [lindex $quadrant_span(2) 1] [lindex $quadrant_span(3) 0]]
set center_left [lindex $quadrant_span(1) 1]
set center_right [lindex $quadrant_span(2) 0]
set tap_west [expr {([lindex $channel_west 0] + [lindex $channel_west 1]) / 2}]
set tap_east [expr {([lindex $channel_east 0] + [lindex $channel_east 1]) / 2}]
set low [expr {$strip_bottom + 40}]
set high [expr {$strip_bottom + 360}]
set congestion_cuts [list \
  [list bottom_strip_q0_tap $tap_west 0 $tap_west $strip_bottom] \
  [list bottom_strip_q1 $middle(q1) 0 $middle(q1) $strip_bottom] \
  [list bottom_strip_center_west $center_left 0 $center_left $strip_bottom] \
  [list bottom_strip_center_east $center_right 0 $center_right $strip_bottom] \
  [list bottom_strip_q2 $middle(q2) 0 $middle(q2) $strip_bottom] \
  [list bottom_strip_q3_tap $tap_east 0 $tap_east $strip_bottom] \
  [list channel_q0_low [lindex $channel_west 0] $low [lindex $channel_west 1] $low] \
  [list channel_q0_high [lindex $channel_west 0] $high [lindex $channel_west 1] $high] \
  [list channel_q3_low [lindex $channel_east 0] $low [lindex $channel_east 1] $low] \
  [list channel_q3_high [lindex $channel_east 0] $high [lindex $channel_east 1] $high] \
  [list top_strip_q1 $middle(q1) $strip_top $middle(q1) $die_top] \
  [list top_strip_center_west $center_left $strip_top $center_left $die_top] \
  [list top_strip_center [expr {($center_left + $center_right) / 2}] $strip_top [expr {($center_left + $center_right) / 2}] $die_top] \
  [list top_strip_center_east $center_right $strip_top $center_right $die_top] \
  [list top_strip_q2 $middle(q2) $strip_top $middle(q2) $die_top]]
