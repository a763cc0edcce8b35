source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 5_spare_cells

# An SRAM's constant pins (A_DLY, bit mask and BIST inputs, about 110) would each get a tie
# cell of their own, which filled half the row beside the pin edge. They share one tie cell
# per eight neighbouring pins of one value instead, placed under them. Synthesis and placement
# may have put buffer and inverter trees between a tie cell and the pins.
proc constant_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    switch -glob [$master getName] {
      sg13g2_tiehi { return [expr {$inverted ? "sg13g2_tielo" : "sg13g2_tiehi"}] }
      sg13g2_tielo { return [expr {$inverted ? "sg13g2_tiehi" : "sg13g2_tielo"}] }
      sg13g2_buf_* {
        set net [[[$driver getInst] findITerm A] getNet]
      }
      sg13g2_inv_* {
        set net [[[$driver getInst] findITerm A] getNet]
        set inverted [expr {!$inverted}]
      }
      default { return "" }
    }
  }
  return ""
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set sram_count -1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} {
    continue
  }
  incr sram_count
  set box [$inst getBBox]
  set pins_down [expr {[$inst getOrient] in {R0 MY}}]
  array unset tied
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set tie_name [constant_of [$iterm getNet]]
    if {$tie_name ne ""} {
      lassign [$iterm getAvgXY] found x y
      lappend tied($tie_name) [list $x $iterm]
    }
  }
  foreach tie_name [array names tied] {
    set pins [lsort -integer -index 0 $tied($tie_name)]
    set count 0
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set share [lrange $pins $first [expr {$first + 7}]]
      set name sram${sram_count}_[string range $tie_name 7 end]_$count
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_name] $name]
      set net [odb::dbNet_create $block ${name}_out]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      set x_sum 0
      foreach pin $share {
        lassign $pin x iterm
        $iterm disconnect
        $iterm connect $net
        incr x_sum $x
      }
      set y [expr {$pins_down ? [$box yMin] - 21 * $dbu : [$box yMax] + 21 * $dbu}]
      $tie setLocation [expr {$x_sum / [llength $share]}] $y
      $tie setPlacementStatus PLACED
      $net setDoNotTouch 1
      incr count
    }
    puts "[$inst getName]: [llength $pins] pins on $count shared [string range $tie_name 7 end] cells"
  }
}
global_connect

# one tie cell for each other load, kept apart, so that repairs no longer merge them into one net
repair_tie_fanout -separation 1

# A buffer at every port, scan ports and ports under case analysis too. At the top, a port that
# meets only a quadrant pin has the quadrant's own port buffer behind it.
if {[llength [get_cells -quiet -filter "ref_name == eoc_quadrant" *]] == 0} {
  buffer_ports -inputs -outputs
}
buffer_bare_ports

# Slew and load keep a fifth of each limit in hand for what routing and the sign-off
# extraction, about 11% above the flow's, add.
estimate_parasitics -placement
repair_electrical
repair_timing -setup
buffer_bare_ports
keep_off_quadrants
ease_bottom_edge
detailed_placement
improve_placement
check_placement -verbose

report_design_area
save_stage 6_detail_place
