source $::env(FLOW_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage 10_fill {slow fast}
set_hold_margins

extract_wires
report_stage 11_eco_before

# Slew and load are repaired on the extracted wires in every run, and timing where it still
# fails. Cells that the repair leaves alone are locked while the new and resized ones are
# legalized, and their wires stay; the router then mends the nets that changed.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "eco: $electrical slew, load and fanout violations, [llength [bare_ports]] ports without a buffer"
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# Synthesis may build the scan bypass of a reset synchronizer (scan_mode ? raw reset : second
# stage) of gates with a consensus term, through which the raw reset reaches the clear pin of
# every register of its domain in functional mode; sign-off's reset crossing check takes only a
# raw reset that reaches the synchronizer alone. scripts/reset_choice.py finds those gates in the
# routed netlist and writes the edit: one multiplexer cell in their place, with an inverter where
# their loads read the complement. The cells around keep their places.
proc rebuild_reset_choices {} {
  global results reports kit cell_corner
  set block [ord::get_db_block]
  set netlist $results/11_eco_reset_choice.v
  set plan $reports/reset_choice.tsv
  write_verilog $netlist
  puts [exec python3 $::env(FLOW_ROOT)/scripts/reset_choice.py $netlist $plan --plan \
    --liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner(slow).lib]
  file delete $netlist
  set input [open $plan]
  set rows [split [string trim [read $input]] "\n"]
  close $input
  set removals {}
  foreach row $rows {
    lassign [split $row "\t"] kind prefix name
    if {$kind eq "remove"} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "reset choice: no instance $name"
      }
      lappend removals $inst
    }
  }
  foreach row $rows {
    set fields [split $row "\t"]
    lassign $fields kind prefix
    switch $kind {
      keep - remove {}
      mux {
        set pins {}
        foreach pin {A0 A1 S} name [lrange $fields 2 4] {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            error "reset choice: no net $name"
          }
          dict set pins $pin $net
        }
        lassign [[lindex $removals 0] getLocation] x y
        set mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_1] $prefix.bypass_mux]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] $prefix.bypass_inv]
        set target(choice) [odb::dbNet_create $block $prefix.bypass_choice]
        set target(inverse) [odb::dbNet_create $block $prefix.bypass_choice_n]
        dict for {pin net} $pins {
          [$mux findITerm $pin] connect $net
        }
        [$mux findITerm X] connect $target(choice)
        [$inverter findITerm A] connect $target(choice)
        [$inverter findITerm Y] connect $target(inverse)
        foreach inst [list $mux $inverter] {
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
        }
      }
      choice - inverse {
        set net [$block findNet [lindex $fields 2]]
        if {$net eq "NULL"} {
          error "reset choice: no net [lindex $fields 2]"
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [$iterm getInst] ni $removals} {
            $iterm disconnect
            $iterm connect $target($kind)
          }
        }
      }
      default {
        error "reset choice: unread line '$row' in $plan"
      }
    }
  }
  set nets {}
  foreach inst $removals {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
    odb::dbInst_destroy $inst
  }
  set emptied 0
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr emptied
    }
  }
  puts "reset choice: [llength $removals] gates removed, $emptied nets emptied"
}
if {$::level eq "recife_eoc"} {
  rebuild_reset_choices
}
repair_electrical
# A setup repair that ends short strips long rebuffer chains, which leaves their loads on
# one driver: slew and load are repaired again after it. The top aims at 0.25 ns of setup and
# keeps 0.05 ns of hold in hand on the extracted wires, so that sign-off reads at least the
# slack of the release before (+0.231 ns and +0.071 ns), where the first layouts of this
# release read +0.181 ns and +0.056 ns. The flat check, on the kit's Liberty with its pin
# capacitance ranges, reads the clamped mx_ready outputs 0.18 ns below this stage: with 0.1 ns
# here it read -0.079 ns on mx_ready[10]. Hold targets of 0.07 and 0.08 ns raised sign-off's
# hold to +0.075 and +0.110 ns but took its setup to +0.186 and +0.165 ns, so hold cells that
# repair keeps off setup-critical paths still cost the input port paths to the west tap.
set setup_target [expr {$::level eq "recife_eoc" ? 0.25 : 0.0}]
if {[sta::worst_slack -max] < $setup_target} {
  repair_setup -few_cells -setup_margin $setup_target
  repair_electrical
}
# hold is repaired to the margin of the routing stages, not only where it fails: a routed
# quadrant with 0.003 ns left kept it, and sign-off reads a few ps either way
set hold_target [expr {$::level eq "recife_eoc" ? 0.05 : 0.03}]
if {[worst_hold] < $hold_target} {
  repair_hold $hold_target $setup_target
}

# At the top, hold delay cells on a path that misses setup are swapped one at a time for
# the next smaller delay cell, or a buffer, as long as the endpoint keeps 0.075 ns of hold and
# the design its hold target in both modes. Hold repair at the tree and at global routing puts
# them on the data pin that a short and a long path share. Only failing paths are touched,
# because resized cells move in legalization and lengthen other paths once routed.
proc trim_hold_cells {setup_target hold_target} {
  set smaller {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd1_1 sg13g2_buf_1}
  set trimmed 0
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_target] {
    set end [get_property $path endpoint]
    set cells {}
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst ne "NULL" && $inst ne "" && [dict exists $smaller [get_property $inst ref_name]]} {
        lappend cells [get_full_name $inst]
      }
    }
    foreach name [lsort -unique $cells] {
      set old [get_property [get_cells $name] ref_name]
      set setup [get_property $end slack_max]
      replace_cell $name [dict get $smaller $old]
      if {[get_property $end slack_min] < 0.075 || [get_property $end slack_max] <= $setup || [worst_hold] < $hold_target} {
        replace_cell $name $old
        continue
      }
      puts [format "hold cell trimmed: %s %s to %s, %s setup %.3f to %.3f ns, hold %.3f ns" $name $old \
        [dict get $smaller $old] [get_full_name $end] $setup [get_property $end slack_max] [get_property $end slack_min]]
      incr trimmed
    }
  }
  puts "hold cells trimmed: $trimmed"
}
if {$::level eq "recife_eoc"} {
  trim_hold_cells 0.0 $hold_target
}

# At the top, endpoints that keep less hold than release 1.2's +0.071 ns at sign-off, read here
# with 4 ps added for the flow's lower reading, and that have setup slack to spare get one delay
# cell at their data pin, in each mode. A repair to a higher margin pads hundreds of endpoints
# and took sign-off's setup below release 1.2's (see above). The stages of a reset synchronizer
# (eoc_reset_sync) are left joined directly: with a delay cell between them, sign-off's reset
# crossing check no longer finds the synchronizer and traces rst_n on to every register.
proc pad_hold_endpoints {target setup_spare} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set padded 0
  set held [scan_held_ports]
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      if {[llength $held] == 0} {
        continue
      }
      set_case_analysis 1 $held
    }
    foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $target] {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      set hold [get_property $end slack]
      set setup [get_property $pin slack_max]
      if {[get_ports -quiet $name] ne "" || $hold >= $target} {
        continue
      }
      if {[string match *reset_sync.* $name]} {
        puts [format "hold pad: %s left at %.3f ns, inside a reset synchronizer" $name $hold]
        continue
      }
      if {$setup < $setup_spare} {
        puts [format "hold pad: %s left at %.3f ns, setup %.3f ns" $name $hold $setup]
        continue
      }
      set iterm [$block findITerm $name]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set location [[$iterm getInst] getLocation]
        lassign $location x y
      }
      insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name hold_pad_$padded \
        -net_name hold_pad_$padded -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      puts [format "hold pad: %s at %.3f ns, setup %.3f ns, %s mode" $name $hold $setup $mode]
      incr padded
    }
    if {$mode eq "shift"} {
      set_case_analysis 0 $held
    }
  }
  puts "hold pads: $padded"
}
if {$::level eq "recife_eoc"} {
  pad_hold_endpoints 0.075 1.0
}

# The stages of a reset synchronizer take no hold cell between them, so the second stage is
# clocked from the first stage's leaf, where the skew between two leaves would eat their hold.
# Both nets are routed again.
proc share_reset_sync_leaves {} {
  set block [ord::get_db_block]
  foreach sync {u_reset_ctrl.u_clk_reset_sync u_reset_ctrl.u_pclk_reset_sync} {
    set first ""
    set second ""
    foreach inst [$block getInsts] {
      if {[string match $sync.first_stage* [$inst getName]]} {
        set first $inst
      } elseif {[string match $sync.second_stage* [$inst getName]]} {
        set second $inst
      }
    }
    if {$first eq "" || $second eq ""} {
      error "reset synchronizer $sync not found"
    }
    set leaf [[$first findITerm CLK] getNet]
    set pin [$second findITerm CLK]
    set old [$pin getNet]
    if {$old eq $leaf} {
      continue
    }
    $pin disconnect
    $pin connect $leaf
    foreach net [list $old $leaf] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "reset synchronizer $sync: second stage moved from clock net [$old getName] to [$leaf getName]"
  }
}
if {$::level eq "recife_eoc"} {
  share_reset_sync_leaves
}
buffer_bare_ports
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
keep_off_quadrants
ease_bottom_edge
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
route_in_detail $reports/11_eco_drc.rpt
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
puts "route violations [detailed_route_num_drvs]"
extract_wires

report_stage 11_eco
save_stage 11_eco
