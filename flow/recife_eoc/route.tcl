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
global_connect
detailed_placement
check_placement -verbose

# cuts for the congestion report: the bottom strip along its length, both channels where the
# interface signals of Q0 and Q3 run down, and the top strip at the center
set congestion_cuts {
  {bottom_strip_q0_tap 3015 0 3015 40}
  {bottom_strip_q1 4530 0 4530 40}
  {bottom_strip_center_west 6030 0 6030 40}
  {bottom_strip_center_east 8480 0 8480 40}
  {bottom_strip_q2 9980 0 9980 40}
  {bottom_strip_q3_tap 11495 0 11495 40}
  {channel_q0_low 3000 80 3030 80}
  {channel_q0_high 3000 400 3030 400}
  {channel_q3_low 11480 80 11510 80}
  {channel_q3_high 11480 400 11510 400}
  {top_strip_q1 4530 605 4530 625}
  {top_strip_center_west 6030 605 6030 625}
  {top_strip_center 7255 605 7255 625}
  {top_strip_center_east 8480 605 8480 625}
  {top_strip_q2 9980 605 9980 625}
}
