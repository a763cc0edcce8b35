source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 2_scan_replace

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set top_metal1 [$tech findLayer TopMetal1]

# supplies: VDD always on, one rail for each quadrant, VSS common
foreach quadrant {0 1 2 3} {
  set net [odb::dbNet_create $block VDD_Q$quadrant]
  $net setSpecial
  $net setSigType POWER
}
set quadrants {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eoc_quadrant"} {
    regexp {quadrant[^0-9]*([0-9]+)} [$inst getName] -> quadrant
    add_global_connection -net VDD_Q$quadrant -inst_pattern "^[$inst getName]\$" -pin_pattern {^VDD$} -power
    lappend quadrants [list $quadrant $inst]
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Each quadrant rail rises from four taps through the gaps that the block leaves in its
# TopMetal1 straps at the middle of each quarter, on a riser 20 um wide. The gaps are
# symmetric about the block's middle, so they lie at the same places in a mirrored quadrant.
set riser_width 20
set riser_zones {}
foreach entry $quadrants {
  lassign $entry quadrant inst
  set box [$inst getBBox]
  set quarter [expr {[$box getDX] / 4.0 / $dbu}]
  foreach index {0 1 2 3} {
    lappend riser_zones [list $quadrant [expr {[$box xMin] / double($dbu) + ($index + 0.5) * $quarter}]]
  }
}

# the top center lies between Q1 and Q2
foreach entry $quadrants {
  lassign $entry quadrant inst
  set quadrant_box($quadrant) [$inst getBBox]
}
set center_left [expr {[$quadrant_box(1) xMax] / double($dbu)}]
set center_right [expr {[$quadrant_box(2) xMin] / double($dbu)}]

# strips and center first, with the riser places held free: rails on Metal1, TopMetal1 straps
# every 30 um, and TopMetal2 pairs every 60 um, one pair in each strip. The pairs also cross the
# quadrants, where VSS joins the block's own VSS straps.
# Each riser's obstruction takes the riser and 5 um either side, widened to the middles of the
# gaps between the core straps (6 um wide every 30 um from 15 um, so the middles lie at 3 um
# modulo 30). An edge within spacing of a strap drops that strap as well: a fixed 60 um zone took
# the VSS strap beside two risers of the 155-row outline, and their taps lost their VSS neighbour.
set gap_middle 3
set obstructions {}
foreach zone $riser_zones {
  set x [lindex $zone 1]
  set left [expr {$gap_middle + 30 * floor(($x - $riser_width / 2.0 - 5 - $gap_middle) / 30)}]
  set right [expr {$gap_middle + 30 * ceil(($x + $riser_width / 2.0 + 5 - $gap_middle) / 30)}]
  lappend obstructions [odb::dbObstruction_create $block $top_metal1 [expr {round($left * $dbu)}] 0 \
    [expr {round($right * $dbu)}] [[$block getDieArea] yMax]]
}

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDD_Q0 VDD_Q1 VDD_Q2 VDD_Q3}
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6 -spacing 24 -pitch 60 -offset 15 -nets {VDD VSS} \
  -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 4 -spacing 2 -pitch 60 -offset 10.22 -nets {VDD VSS} \
  -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 12 -offset 3 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# supply pins come only from the taps below
pdngen -dont_add_pins
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Supply taps on the bottom edge, each with a VSS tap beside it: VDD_Qn at each riser, VDD
# on the core strap nearest the middle of each quadrant and of each outer third of the center,
# and VSS on the nearest core VSS strap that reaches the bottom edge and has no tap yet.
proc add_tap {net_name x0 x1} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    $term setSpecial
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal1] [expr {round($x0 * $dbu)}] 0 \
    [expr {round($x1 * $dbu)}] [expr {round(4 * $dbu)}]
  $pin setPlacementStatus FIRM
}

# the TopMetal1 straps of a net that reach the bottom edge, as {x0 x1} in um
proc bottom_straps {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMin] == 0} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
  return [lsort -unique $straps]
}

set used_straps {}
proc tap_on_strap {net_name x} {
  set best ""
  foreach strap [bottom_straps $net_name] {
    if {[lsearch -exact $::used_straps $strap] >= 0} {
      continue
    }
    set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $strap]
    }
  }
  if {$best eq ""} {
    error "no free $net_name strap on the bottom edge for a tap at x $x"
  }
  lappend ::used_straps [lindex $best 1]
  add_tap $net_name {*}[lindex $best 1]
  return [expr {([lindex $best 1 0] + [lindex $best 1 1]) / 2}]
}

foreach zone $riser_zones {
  lassign $zone quadrant x
  add_tap VDD_Q$quadrant [expr {$x - $riser_width / 2.0}] [expr {$x + $riser_width / 2.0}]
  tap_on_strap VSS $x
}
set always_on_taps {}
foreach quadrant {0 1 2 3} {
  lappend always_on_taps [expr {([$quadrant_box($quadrant) xMin] + [$quadrant_box($quadrant) xMax]) / 2.0 / $dbu}]
}
lappend always_on_taps [expr {$center_left + ($center_right - $center_left) / 3.0}]
lappend always_on_taps [expr {$center_left + 2 * ($center_right - $center_left) / 3.0}]
foreach x $always_on_taps {
  tap_on_strap VSS [tap_on_strap VDD $x]
}

# quadrant rails: risers from the taps, and TopMetal2 straps between the VSS pairs, 60 um
# apart, that tie them to the block's TopMetal1 straps
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDD_Q0 VDD_Q1 VDD_Q2 VDD_Q3}
foreach entry $quadrants {
  lassign $entry quadrant inst
  define_pdn_grid -name quadrant_$quadrant -macro -instances "^[$inst getName]\$" -voltage_domains CORE -halo 0
  add_pdn_stripe -grid quadrant_$quadrant -layer TopMetal2 -width 5 -pitch 60 -offset 5 -nets VDD_Q$quadrant
  set quarter [expr {[[$inst getBBox] getDX] / 4.0 / $dbu}]
  add_pdn_stripe -grid quadrant_$quadrant -layer TopMetal1 -width $riser_width -pitch $quarter \
    -offset [expr {$quarter / 2}] -nets VDD_Q$quadrant
  add_pdn_connect -grid quadrant_$quadrant -layers {TopMetal1 TopMetal2}
}
pdngen -dont_add_pins

# a block's grid stops at its outline, so each riser is carried down to its tap by hand
foreach entry $quadrants {
  set net [$block findNet VDD_Q[lindex $entry 0]]
  set risers {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend risers [list [$box xMin] [$box yMin] [$box xMax]]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach riser $risers {
    lassign $riser x0 y0 x1
    odb::dbSBox_create $wire $top_metal1 $x0 0 $x1 [expr {$y0 + $dbu}] STRIPE
  }
}

check_power_grid -net VDD
check_power_grid -net VSS
foreach quadrant {0 1 2 3} {
  check_power_grid -net VDD_Q$quadrant
}

save_stage 3_pdn
