set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Quadrants: Q0 and Q1 as drawn, Q2 and Q3 mirrored so that every interface edge faces the
# center. Origins lie on the routing grid (0.48 um across, 0.42 um up), so that the pins meet
# the top's tracks. The channels are the widest on that grid within 30 um, Q0 starts at the
# die's west end and Q3 ends within one track of its east end, and the top center takes
# what remains.
set quadrant_master [[ord::get_db] findMaster eoc_quadrant]
set quadrant_width [expr {[$quadrant_master getWidth] / double($dbu)}]
set quadrant_height [expr {[$quadrant_master getHeight] / double($dbu)}]
set channel_width [expr {floor(30 / 0.48) * 0.48}]
set quadrant_bottom [expr {floor(40 / 0.42) * 0.42}]
set quadrant_x(0) 0
set quadrant_x(1) [expr {$quadrant_width + $channel_width}]
set quadrant_x(3) [expr {floor(($die_width - $quadrant_width) / 0.48) * 0.48}]
set quadrant_x(2) [expr {$quadrant_x(3) - $channel_width - $quadrant_width}]
set center_left [expr {$quadrant_x(1) + $quadrant_width}]
set center_right $quadrant_x(2)
puts [format "quadrants %.2f x %.2f um at x %.2f %.2f %.2f %.2f, top center %.2f um wide from x %.2f" \
  $quadrant_width $quadrant_height $quadrant_x(0) $quadrant_x(1) $quadrant_x(2) $quadrant_x(3) \
  [expr {$center_right - $center_left}] $center_left]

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

# Link FIFO SRAMs in two rows of two at the middle of the center's lower half, back to back:
# links 0 and 1 with their pins down to the link ports, links 2 and 3 mirrored with their pins
# up into the logic above. Each left edge lies midway between two of the top's TopMetal1
# straps (every 30 um from 15 um), because a strap across an SRAM's edge puts the core grid's
# via stack against the SRAM grid's vias. The gap between the columns is the only way up for
# the nets between the bottom-edge ports and the logic above the SRAMs: at 33 um its global
# route overflowed by one track on 132 edges, so the columns stand at least 60 um apart.
set halo 20
set column_gap 60
set sram_width [expr {[[[lindex $fifos 0 1] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $fifos 0 1] getMaster] getHeight] / double($dbu)}]
set center_middle [expr {($center_left + $center_right) / 2.0}]
set column_pitch [expr {30 * ceil(($sram_width + $column_gap) / 30.0)}]
set column_x [list [expr {$center_middle - ($column_pitch + $sram_width) / 2.0}]]
lappend column_x [expr {30 * round([lindex $column_x 0] / 30.0) + $column_pitch}]
set row_y [expr {$core_y + ceil(($quadrant_bottom + $halo - $core_y) / 3.78) * 3.78}]
lappend row_y [expr {$core_y + ceil(($row_y + $sram_height - $core_y) / 3.78) * 3.78}]
set upper_band [expr {$quadrant_bottom + $quadrant_height / 2}]
if {[lindex $row_y 1] + $sram_height + $halo > $upper_band} {
  error "the link FIFO SRAMs reach above y $upper_band, into the upper band of the center"
}
foreach fifo [lsort -index 0 -integer $fifos] {
  lassign $fifo link inst
  set x [expr {30 * round([lindex $column_x [expr {$link % 2}]] / 30.0)}]
  set x [expr {round($x / 0.48) * 0.48}]
  set orient [expr {$link < 2 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x [lindex $row_y [expr {$link / 2}]]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Rows stop 1 um short of every macro, so that the strips keep theirs; the SRAMs get a
# halo of placement blockage for their pin access.
cut_rows -halo_width_x 1 -halo_width_y 1
foreach fifo $fifos {
  set box [[lindex $fifo 1] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo * $dbu}] [expr {[$box yMin] - $halo * $dbu}] \
    [expr {[$box xMax] + $halo * $dbu}] [expr {[$box yMax] + $halo * $dbu}]
}

# the gap between the columns is for wires only
set boxes [lmap fifo $fifos {[lindex $fifo 1] getBBox}]
set gap_left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMax}]]
set gap_right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMin}]]
set gap_bottom [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $halo * $dbu}]
set gap_top [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $halo * $dbu}]
odb::dbBlockage_create $block $gap_left $gap_bottom $gap_right $gap_top

# channels between quadrants hold no cells
foreach {left right} {0 1 2 3} {
  odb::dbBlockage_create $block [expr {round(($quadrant_x($left) + $quadrant_width) * $dbu)}] \
    [expr {round($quadrant_bottom * $dbu)}] [expr {round($quadrant_x($right) * $dbu)}] \
    [expr {round(($quadrant_bottom + $quadrant_height) * $dbu)}]
}
