source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 2_scan_replace

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on Metal1, TopMetal1 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 straps every 30 um, VDD and VSS in turn, symmetric about the block's middle with
# each net on its own mirror image, so that the mirrored quadrants present the same straps.
# None lies within 40 um of the middle of a quarter, so that the top's risers from its supply
# taps pass there. The grid generator leaves out straps that meet an obstruction, which is
# held there while it runs.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_width 6
set strap_offset [expr {fmod($die_width, 60) / 2}]
if {$strap_offset < $core_x0 + $strap_width / 2.0} {
  set strap_offset [expr {$strap_offset + 30}]
}
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing [expr {30 - $strap_width}] -pitch 60 \
  -offset [expr {$strap_offset - $core_x0}]
set gap_obstructions {}
foreach quarter {0 1 2 3} {
  set gap [expr {($quarter + 0.5) * $die_width / 4}]
  lappend gap_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
    [expr {round(($gap - 40) * $dbu)}] 0 [expr {round(($gap + 40) * $dbu)}] [$die yMax]]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# buffer SRAMs: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE -halo 2
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 12 -offset 3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
foreach obstruction $gap_obstructions {
  odb::dbObstruction_destroy $obstruction
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
