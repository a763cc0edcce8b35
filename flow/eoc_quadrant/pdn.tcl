source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 2_scan_replace
set die_height 565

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

# TopMetal1 straps every 30 um, VDD and VSS in turn. None lies within 40 um of x = 375,
# 1125, 1875 or 2625, so that the top's risers from its supply taps pass there. The grid
# generator leaves out straps that meet an obstruction, which is held there while it runs.
set block [ord::get_db_block]
set core_x0 [expr {[[$block getCoreArea] xMin] / 1000.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width 6 -spacing 24 -pitch 60 -offset [expr {15 - $core_x0}]
set gap_obstructions {}
foreach gap {375 1125 1875 2625} {
  lappend gap_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
    [expr {($gap - 40) * 1000}] 0 [expr {($gap + 40) * 1000}] [expr {$die_height * 1000}]]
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
