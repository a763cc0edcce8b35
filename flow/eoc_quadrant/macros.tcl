set block [ord::get_db_block]
set dbu [$block getDefUnits]

# one buffer SRAM per region along the top edge, centred in its quarter, pins down into the
# region's logic
set region_width [expr {$die_width / 4.0}]
set halo 20
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $sram} {
    continue
  }
  set name [$inst getName]
  if {![regexp {region[^0-9]*([0-9]+)} $name -> region]} {
    error "no region index in the path of $name"
  }
  if {[lsearch $placed $region] >= 0} {
    error "two buffer SRAMs in region $region"
  }
  lappend placed $region
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {round((($region + 0.5) * $region_width - $width / 2) / 0.48) * 0.48}]
  # bottom edge on a row boundary below the core's top
  set y [expr {$core_y + floor(($core_top - $height - $core_y) / 3.78) * 3.78}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set sram_box($region) [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}
if {[lsort $placed] ne {0 1 2 3}} {
  error "expected buffer SRAMs in regions 0 to 3, found: $placed"
}

cut_rows -halo_width_x $halo -halo_width_y $halo
