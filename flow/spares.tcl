source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 5_scan_stitch

# Spare cells for metal-only changes (specification, Spare cells). A group holds the cell
# types of the link test change and a scan flip-flop and a clock gate, its inputs on its own
# tie cells and its outputs open. Groups stand on a grid, each near its point on the first
# free stretch of three rows. They are placed fixed and kept from the repairs.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

set mix {
  or2 sg13g2_or2_1 2
  and2 sg13g2_and2_1 2
  nand2 sg13g2_nand2_1 1
  nor2 sg13g2_nor2_1 1
  xor2 sg13g2_xor2_1 1
  mux2 sg13g2_mux2_1 1
  inv sg13g2_inv_1 2
  a21oi sg13g2_a21oi_1 1
  buf sg13g2_buf_2 1
  delay sg13g2_dlygate4sd3_1 1
  sdfrbpq sg13g2_sdfrbpq_1 1
  slgcp sg13g2_slgcp_1 1
  tiehi sg13g2_tiehi 1
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8

# free sites after each cell, at least the padding that the top's cells keep
proc gap_after {master} {
  set site [expr {round(0.48 * [[ord::get_db_block] getDefUnits])}]
  return [expr {max(4, int(ceil(0.137 * [$master getWidth] / $site))) * $site}]
}
set group_rows 3

# grid points in um
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set quadrants [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "eoc_quadrant" ? $inst : [continue]}
}]
set points {}
if {[llength $quadrants] == 0} {
  set pitch_x 200.0
  set pitch_y 150.0
  for {set y [expr {$pitch_y / 2}]} {$y < $die_height} {set y [expr {$y + $pitch_y}]} {
    for {set x [expr {$pitch_x / 2}]} {$x < $die_width} {set x [expr {$x + $pitch_x}]} {
      lappend points [list $x $y]
    }
  }
} else {
  # the center on the quadrants' grid, the strips above and below the quadrants on a line
  set edges {}
  foreach inst $quadrants {
    set box [$inst getBBox]
    set strip_bottom [expr {[$box yMin] / double($dbu)}]
    set strip_top [expr {[$box yMax] / double($dbu)}]
    lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
  lassign [lrange [lsort -real $edges] 3 4] center_left center_right
  # The center's rows are 200 um apart, not 150 as in the quadrant, to keep its utilization
  # within a point of the target: the strip's groups below it cover the bottom rows.
  set pitch_x 200.0
  set pitch_y 200.0
  set columns [expr {int(ceil(($center_right - $center_left) / $pitch_x))}]
  set first_x [expr {($center_left + $center_right - ($columns - 1) * $pitch_x) / 2}]
  set lines [expr {int(ceil(($strip_top - $strip_bottom) / $pitch_y))}]
  set first_y [expr {($strip_bottom + $strip_top - ($lines - 1) * $pitch_y) / 2}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$first_x + $column * $pitch_x}] [expr {$first_y + $line * $pitch_y}]]
    }
  }
  set strip_points [expr {int(ceil($die_width / 400.0))}]
  set strip_pitch [expr {$die_width / $strip_points}]
  foreach y [list [expr {$strip_bottom / 2}] [expr {($strip_top + $die_height) / 2}]] {
    for {set point 0} {$point < $strip_points} {incr point} {
      lappend points [list [expr {($point + 0.5) * $strip_pitch}] $y]
    }
  }
  # twice as many under the center, beside the link and register ports where changes come
  for {set point 0} {$point < $strip_points} {incr point} {
    set x [expr {($point + 1.0) * $strip_pitch}]
    if {$x > $center_left && $x < $center_right} {
      lappend points [list $x [expr {$strip_bottom / 2}]]
    }
  }
}

# free stretches of each row: row segments less fixed cells, macros and blockages
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set free {}
array set orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  lappend free($y) [list [$box xMin] [$box xMax]]
  set orient($y) [$row getOrient]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc subtract {stretches x0 x1} {
  set result {}
  foreach stretch $stretches {
    lassign $stretch a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend result $stretch
      continue
    }
    if {$x0 > $a} {
      lappend result [list $a $x0]
    }
    if {$x1 < $b} {
      lappend result [list $x1 $b]
    }
  }
  return $result
}

proc take {x0 y0 x1 y1} {
  global free row_height
  foreach y [array names free] {
    if {$y + $row_height > $y0 && $y < $y1} {
      set free($y) [subtract $free($y) $x0 $x1]
    }
  }
}

foreach box $taken {
  take {*}$box
}

proc fits {y x0 x1} {
  global free
  if {![info exists free($y)]} {
    return 0
  }
  foreach stretch $free($y) {
    lassign $stretch a b
    if {$x0 >= $a && $x1 <= $b} {
      return 1
    }
  }
  return 0
}

# the cells of one group, spread over three rows with gaps between them
set cells {}
foreach {kind master_name count} $mix {
  set master [$db findMaster $master_name]
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $kind $index $master]
  }
}
set inputs 0
foreach cell $cells {
  foreach mterm [[lindex $cell 2] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr inputs
    }
  }
}
set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
for {set index 0} {$index < $ties} {incr index} {
  lappend cells [list tielo $index $tie_master]
}
set lines [lrepeat $group_rows {}]
set widths [lrepeat $group_rows 0]
foreach cell [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}}}} $cells] {
  set line [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
  lset lines $line [concat [lindex $lines $line] [list $cell]]
  lset widths $line [expr {[lindex $widths $line] + [[lindex $cell 2] getWidth] + [gap_after [lindex $cell 2]]}]
}
set span [tcl::mathfunc::max {*}$widths]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origin [[[lindex [$block getRows] 0] getBBox] xMin]

# nearest free place to each point: rows up and down first, then along the rows
set report [open $reports/spare_cells.tsv w]
puts $report "# spare cells of $::level, written by flow/spares.tcl: lower-left corner in um"
puts $report "instance\tcell\tx_um\ty_um\tgroup"
set group_count 0
set skipped {}
set kept {}
set row_ys [lsort -integer [array names free]]
foreach point $points {
  lassign $point px py
  set target_x [expr {$row_origin + round(($px * $dbu - $span / 2 - $row_origin) / double($site_width)) * $site_width}]
  set target_row [expr {int(round(($py * $dbu - [lindex $row_ys 0]) / double($row_height)))}]
  set place {}
  set reach_rows [expr {int($pitch_y * $dbu / 2 / $row_height)}]
  set reach_x [expr {round(($pitch_x / 2) * $dbu / $site_width)}]
  for {set distance 0} {$distance <= $reach_rows + $reach_x / 20 && $place eq ""} {incr distance} {
    for {set dy [expr {-min($distance, $reach_rows)}]} {$dy <= min($distance, $reach_rows) && $place eq ""} {incr dy} {
      set dx_sites [expr {($distance - abs($dy)) * 20}]
      foreach dx [lsort -unique [list $dx_sites [expr {-$dx_sites}]]] {
        if {abs($dx) > $reach_x} {
          continue
        }
        set x0 [expr {$target_x + $dx * $site_width}]
        set first [expr {$target_row + $dy}]
        if {$first < 0 || $first + $group_rows > [llength $row_ys]} {
          continue
        }
        set ok 1
        for {set line 0} {$line < $group_rows} {incr line} {
          set y [lindex $row_ys [expr {$first + $line}]]
          if {![fits $y $x0 [expr {$x0 + $span}]]} {
            set ok 0
            break
          }
        }
        if {$ok} {
          set place [list $x0 $first]
          break
        }
      }
    }
  }
  if {$place eq ""} {
    lappend skipped [format "%.1f,%.1f" $px $py]
    continue
  }

  lassign $place x0 first
  set group [format "g%03d" $group_count]
  incr group_count
  set tie_nets {}
  for {set index 0} {$index < $ties} {incr index} {
    lappend tie_nets [odb::dbNet_create $block spare_${group}_tie$index]
  }
  set pin_count 0
  for {set line 0} {$line < $group_rows} {incr line} {
    set y [lindex $row_ys [expr {$first + $line}]]
    set x $x0
    foreach cell [lindex $lines $line] {
      lassign $cell kind index master
      set name spare_${group}_${kind}_$index
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient($y)
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend kept $inst
      if {$kind eq "tielo"} {
        [$inst findITerm L_LO] connect [lindex $tie_nets $index]
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect [lindex $tie_nets [expr {$pin_count / $tie_fanout}]]
          incr pin_count
        }
      }
      puts $report [format "%s\t%s\t%.3f\t%.3f\t%s" $name [$master getName] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] $group]
      set x [expr {$x + [$master getWidth] + [gap_after $master]}]
    }
    take $x0 $y [expr {$x0 + $span}] [expr {$y + $row_height}]
  }
  lappend kept {*}$tie_nets
}
close $report
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}

puts "spare cells: $group_count groups of [llength $cells] cells on [llength $points] grid points, span [expr {$span / double($dbu)}] um over $group_rows rows"
if {[llength $skipped] > 0} {
  puts "spare cells: no free place near [llength $skipped] points: [join $skipped { }]"
}
save_stage 5_spare_cells
