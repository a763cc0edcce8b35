source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 3_pdn

global_placement -timing_driven -density 0.8 -random_seed 1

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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_*df* [$master getName]] || [string match u_clamp_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $center_left && $x < $center_right} {
    continue
  }
  set height [expr {min(max($y, $strip_bottom + $inside), $strip_top - $inside - [$master getHeight])}]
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
puts "registers moved into the center: $moved_in, from over the quadrants to the bottom strip: $moved_down"
save_stage 4_global_place
