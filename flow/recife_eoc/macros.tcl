set block [ord::get_db_block]
set dbu [$block getDefUnits]
set center_left 6030
set center_right 8480

# quadrants: Q0 and Q1 as drawn, Q2 and Q3 mirrored so that every interface edge faces the center
# Quadrant origins on the routing grid (0.48 um across, 0.42 um up), so that their pins meet
# the top's tracks; channels come out 29.76 um wide.
set quadrant_bottom 39.9
set quadrant_height 565
array set quadrant_x {0 0 1 3029.76 2 8480.16 3 11509.92}
array set quadrant_orient {0 R0 1 R0 2 MY 3 MY}
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eoc_quadrant"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {quadrant[^0-9]*([0-9]+)} $name -> quadrant]} {
    error "no quadrant index in the name of $name"
  }
  lappend placed $quadrant
  # set directly, since Q3 ends on the die's edge, where place_macro refuses it
  $inst setOrient $quadrant_orient($quadrant)
  $inst setLocation [expr {round($quadrant_x($quadrant) * $dbu)}] [expr {round($quadrant_bottom * $dbu)}]
  $inst setPlacementStatus FIRM
}
if {[lsort $placed] ne {0 1 2 3}} {
  error "expected quadrants 0 to 3, found: $placed"
}

# link FIFO SRAMs in a row across the lower half of the center, pins down to the link logic
set fifo_y [expr {$core_y + 52 * 3.78}]
set fifos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    set name [$inst getName]
    if {![regexp {collar[^0-9]*([0-9]+)} $name -> link]} {
      error "no link index in the path of $name"
    }
    lappend fifos [list $link $inst]
  }
}
if {[llength $fifos] != 4} {
  error "expected 4 link FIFO SRAMs, found [llength $fifos]"
}
set sram_width [expr {[[[lindex $fifos 0 1] getMaster] getWidth] / double($dbu)}]
set sram_gap [expr {($center_right - $center_left - 4 * $sram_width) / 5.0}]
# Each left edge lies midway between two of the top's TopMetal1 straps (every 30 um from 15 um),
# because a strap across an SRAM's edge puts the core grid's via stack against the SRAM grid's vias.
foreach fifo [lsort -index 0 -integer $fifos] {
  lassign $fifo link inst
  set x [expr {30 * round(($center_left + $sram_gap + $link * ($sram_width + $sram_gap)) / 30.0)}]
  set x [expr {round($x / 0.48) * 0.48}]
  place_macro -macro_name [$inst getName] -location [list $x $fifo_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Rows stop 1 um short of every macro, so that the strips keep theirs; the SRAMs get a
# halo of placement blockage for their pin access.
cut_rows -halo_width_x 1 -halo_width_y 1
set halo 20
foreach fifo $fifos {
  set box [[lindex $fifo 1] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo * $dbu}] [expr {[$box yMin] - $halo * $dbu}] \
    [expr {[$box xMax] + $halo * $dbu}] [expr {[$box yMax] + $halo * $dbu}]
}

# channels between quadrants hold no cells
foreach {left right} {3000 3029.76 11480.16 11509.92} {
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($quadrant_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round(($quadrant_bottom + $quadrant_height) * $dbu)}]
}
