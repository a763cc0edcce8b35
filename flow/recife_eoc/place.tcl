source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 3_pdn

# The top's placement has two outcomes. In one the first routing estimate is over the target,
# cells are inflated, and six timing-driven rounds pull receive FIFO 3 some 3 mm toward Q3,
# after which setup misses by 1.8 ns and global routing fails. Seed 1 gives that outcome on
# this netlist, seed 2 the other.
global_placement -timing_driven -density 0.8 -random_seed 2

# Global placement leaves some registers of the center's units over a quadrant or in a strip
# beside the center, and legalization would put each in the nearest strip. A register within
# 300 um of the center, such as a channel register of Q1 or Q2, is moved into the center at the
# partitions' height, beside those quadrants' pins. One over a quadrant further out is moved to
# the bottom strip below it, where the nets from the quadrants' pins arrive: the top strip is
# for the matrix ports' buffers and clamps, and every other net to a register there would have
# to cross a quadrant.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eoc_quadrant"} {
    set box [$inst getBBox]
    set strip_bottom [$box yMin]
    set strip_top [$box yMax]
    lappend edges [$box xMin] [$box xMax]
  }
}
lassign [lrange [lsort -integer $edges] 3 4] center_left center_right
set reach [expr {300 * $dbu}]
set inside [expr {5 * $dbu}]
set moved_in 0
set moved_down 0
set moved_edge 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![string match sg13g2_*df* [$master getName]] || [string match u_clamp_* $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  set height [expr {min(max($y, $strip_bottom + $inside), $strip_top - $inside - [$master getHeight])}]

  # A channel register of Q0 or Q3 deep in the center goes to the bottom strip at the center's
  # edge on its quadrant's side, with the rest of its channel: from the middle of the center its
  # path to the quadrant's pins runs over 4 mm.
  if {[regexp {^u_channel_([03])\.} $name -> quadrant] && $x >= $center_left + $reach && $x < $center_right - $reach} {
    set x [expr {$quadrant == 0 ? $center_left + $inside : $center_right - $inside - [$master getWidth]}]
    $inst setLocation $x [expr {$strip_bottom / 2}]
    incr moved_edge
    continue
  }
  if {$x >= $center_left && $x < $center_right} {
    continue
  }

  if {$x < $center_left && $center_left - $x < $reach} {
    $inst setLocation [expr {2 * $center_left - $x + $inside}] $height
    incr moved_in
  } elseif {$x >= $center_right && $x - $center_right < $reach} {
    $inst setLocation [expr {2 * $center_right - $x - $inside - [$master getWidth]}] $height
    incr moved_in
  } elseif {$y >= $strip_bottom && $y < $strip_top} {
    $inst setLocation $x [expr {$strip_bottom / 2}]
    incr moved_down
  }
}
puts "registers moved into the center: $moved_in, from over the quadrants to the bottom strip: $moved_down, to the center's edge: $moved_edge"

# A clamp gate that global placement left over a quadrant goes to the strip on the side of the
# quadrant pin that it clamps, where placement left it along the strip. Legalization would
# otherwise put each in the nearest strip, and Q3's gates and their outputs ended on both
# sides of Q2, joined straight across it where the quadrant's wiring leaves no free
# horizontal track. The logic behind the gates' enable goes to the strip of most of them.
set die_top [expr {[[$block getDieArea] yMax]}]
# over a quadrant, and farther from the center than from the nearer strip
proc over_quadrant {inst} {
  upvar center_left center_left center_right center_right strip_bottom strip_bottom strip_top strip_top
  lassign [$inst getLocation] x y
  set to_center [expr {min(abs($x - $center_left), abs($x - $center_right))}]
  set to_strip [expr {min($y - $strip_bottom, $strip_top - $y)}]
  expr {($x < $center_left || $x >= $center_right) && $y >= $strip_bottom && $y < $strip_top && $to_center > $to_strip}
}
set moved_clamps 0
array set gate_side {}
foreach inst [$block getInsts] {
  if {![regexp {^u_clamp_([0-9])\.gate} [$inst getName] -> quadrant]} {
    continue
  }
  set pin_x ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "eoc_quadrant"} {
        lassign [$other getAvgXY] found pin_x pin_y
      }
    }
  }
  if {$pin_x eq ""} {
    continue
  }
  set low [expr {$pin_y < ($strip_bottom + $strip_top) / 2}]
  if {[over_quadrant $inst]} {
    $inst setLocation [lindex [$inst getLocation] 0] [expr {$low ? $strip_bottom / 2 : ($strip_top + $die_top) / 2}]
    incr moved_clamps
  }
  lappend gate_side($quadrant) [list $low [$inst getLocation]]
}
foreach quadrant [array names gate_side] {
  set low_count [llength [lsearch -all -index 0 $gate_side($quadrant) 1]]
  set low [expr {2 * $low_count >= [llength $gate_side($quadrant)]}]
  set y [expr {$low ? $strip_bottom / 2 : ($strip_top + $die_top) / 2}]

  # the enable logic from the gates' B pins back to the isolation register
  set front [lmap inst [$block getInsts] {
    expr {[string match u_clamp_$quadrant.gate* [$inst getName]] ? [$inst findITerm B] : [continue]}}]
  for {set depth 0} {$depth < 6 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || [info exists seen([$inst getName])] || [[$inst getMaster] isBlock]} {
          continue
        }
        set seen([$inst getName]) 1
        if {[over_quadrant $inst]} {
          $inst setLocation [lindex [$inst getLocation] 0] $y
          incr moved_clamps
        }
        if {![string match u_clamp_*.isolated* [$inst getName]]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              lappend next $input
            }
          }
        }
      }
    }
    set front $next
  }
}
puts "clamp cells moved from over the quadrants to the strip beside their pins: $moved_clamps"
save_stage 4_global_place
