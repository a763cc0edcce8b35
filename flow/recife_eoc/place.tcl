source $::env(FLOW_ROOT)/flow/common.tcl
load_stage 3_pdn

global_placement -timing_driven -density 0.7 -random_seed 1

# The top strip above the quadrants is for the matrix ports' buffers and clamps. A register of
# the center's units that global placement left over a quadrant, which legalization would put
# in the nearer strip, is moved to the bottom strip below it, where the nets from the
# quadrants' pins arrive, since every other net to it would have to cross a quadrant.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set strip_bottom 0
set center {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eoc_quadrant"} {
    set box [$inst getBBox]
    set strip_bottom [$box yMin]
    lappend center [$box xMin] [$box xMax]
  }
}
set center [lrange [lsort -integer $center] 3 4]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [string match u_clamp_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y >= $strip_bottom && ($x < [lindex $center 0] || $x > [lindex $center 1])} {
    $inst setLocation $x [expr {$strip_bottom / 2}]
    incr moved
  }
}
puts "registers moved from over the quadrants to the bottom strip: $moved"
save_stage 4_global_place
