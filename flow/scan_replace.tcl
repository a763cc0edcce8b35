set block [ord::get_db_block]
set db [ord::get_db]

array set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_en drives nothing"
}

# Flip-flops of eoc_sync and eoc_reset_sync (instances u_*_sync) stay plain, so that no chain takes
# in or ends on a synchronizer stage.
set plain {}
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists scan_twin($master)]} {
    continue
  }
  set name [$inst getName]
  if {[string match {*_sync.*} [string map {\\ {}} $name]]} {
    lappend plain $name
    continue
  }
  lappend swapped [list $inst $scan_twin($master)]
}

# odb swaps masters only between equal pin lists, so each twin is a new instance that takes over the
# nets, the place and then the name of the flip-flop
foreach pair $swapped {
  lassign $pair inst twin_master
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster $twin_master] "$name.scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set q [$twin findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "$name.scan_q"]
  }

  # the chain input loops back to the own output until the chains are stitched
  [$twin findITerm SCD] connect [$q getNet]
  [$twin findITerm SCE] connect $scan_en

  if {[$inst isPlaced]} {
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $twin rename $name
}

puts "scan replace ($::level): [llength $swapped] flip-flops swapped, [llength $plain] synchronizer flip-flops kept plain"
foreach name [lsort $plain] {
  puts "  plain [string map {\\ {}} $name]"
}
if {[llength $swapped] == 0} {
  error "no flip-flop was swapped"
}
