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

# clock gates that synthesis inferred have their test enable tied off; in shift every gate must
# pass the clock, so each one's test enable joins scan_en
set gates_tied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] eq $scan_en} {
    continue
  }
  set tie_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_en
  incr gates_tied

  # a tie cell left without loads goes too
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}
puts "scan replace ($::level): $gates_tied clock gates given scan_en as test enable"

puts "scan replace ($::level): [llength $swapped] flip-flops swapped, [llength $plain] synchronizer flip-flops kept plain"
foreach name [lsort $plain] {
  puts "  plain [string map {\\ {}} $name]"
}
if {[llength $swapped] == 0} {
  error "no flip-flop was swapped"
}
