source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 2_scan_replace

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die_height 625
set center_left 6030
set center_right 8480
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
# TopMetal1 straps, 375 um and 1125 um from its middle on either side, on a riser 20 um wide.
set gap_offsets {375 1125 1875 2625}
set riser_width 20
set riser_zones {}
foreach entry $quadrants {
  lassign $entry quadrant inst
  set x0 [expr {[[$inst getBBox] xMin] / double($dbu)}]
  foreach offset $gap_offsets {
    lappend riser_zones [list $quadrant [expr {$x0 + $offset}]]
  }
}

# strips and center first, with the riser places held free: rails on Metal1, TopMetal1 straps
# every 30 um, and TopMetal2 pairs every 60 um, one pair in each strip. The pairs also cross the
# quadrants, where VSS joins the block's own VSS straps.
set zone_half [expr {$riser_width / 2.0 + 20}]
set obstructions {}
foreach zone $riser_zones {
  set x [lindex $zone 1]
  lappend obstructions [odb::dbObstruction_create $block $top_metal1 [expr {round(($x - $zone_half) * $dbu)}] 0 \
    [expr {round(($x + $zone_half) * $dbu)}] [expr {$die_height * $dbu}]]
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

# supply taps on the bottom edge: VDD_Qn at each riser, and VDD with VSS on the nearest
# core straps under the middle of each quadrant and at two places in the center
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

foreach zone $riser_zones {
  lassign $zone quadrant x
  add_tap VDD_Q$quadrant [expr {$x - $riser_width / 2.0}] [expr {$x + $riser_width / 2.0}]
}
set always_on_taps {}
foreach entry $quadrants {
  set box [[lindex $entry 1] getBBox]
  lappend always_on_taps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
lappend always_on_taps [expr {$center_left + ($center_right - $center_left) / 3.0}]
lappend always_on_taps [expr {$center_left + 2 * ($center_right - $center_left) / 3.0}]
foreach x $always_on_taps {
  # core straps: VDD at 15 + 60 k, VSS at 45 + 60 k
  set vdd [expr {15 + 60 * round(($x - 15) / 60.0)}]
  add_tap VDD [expr {$vdd - 3}] [expr {$vdd + 3}]
  add_tap VSS [expr {$vdd + 27}] [expr {$vdd + 33}]
}

# quadrant rails: risers from the taps, and TopMetal2 straps between the VSS pairs, 60 um
# apart, that tie them to the block's TopMetal1 straps
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDD_Q0 VDD_Q1 VDD_Q2 VDD_Q3}
foreach entry $quadrants {
  lassign $entry quadrant inst
  define_pdn_grid -name quadrant_$quadrant -macro -instances "^[$inst getName]\$" -voltage_domains CORE -halo 0
  add_pdn_stripe -grid quadrant_$quadrant -layer TopMetal2 -width 5 -pitch 60 -offset 5 -nets VDD_Q$quadrant
  add_pdn_stripe -grid quadrant_$quadrant -layer TopMetal1 -width $riser_width -pitch 750 \
    -offset [lindex $gap_offsets 0] -nets VDD_Q$quadrant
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
