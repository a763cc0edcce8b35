source $::env(FLOW_ROOT)/flow/common.tcl
set ::clock_tree_built 1

# start from the routed top of release 1.1
file copy -force $::env(FLOW_START) $results/release_1_1.odb
load_stage release_1_1 {slow fast}
set_hold_margins
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
extract_wires
report_stage 11_eco_link_test_before
set start_setup [sta::worst_slack -max]
set start_hold [worst_hold]
puts "link test eco: start $start_cells cells, setup [format %.3f $start_setup] ns, hold [format %.3f $start_hold] ns"

# the global route overflow of release 1.1, as an incremental session without changes reads it
puts "link test eco: global route before the change"
global_route -start_incremental
global_route -end_incremental

# Instances and nets of the patched RTL keep the names that synthesis gives them, with
# the brackets escaped as in the rest of the database, so that the equivalence checks
# pair the registers by name.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    error "[$net getName] has no driver"
  }
  return [$iterm getInst]
}

proc is_register {master} {
  return [regexp {sdfrbpq|dfrbpq|slgcp|RM_IHPSG13|eoc_quadrant} $master]
}

proc is_repeater {master} {
  return [expr {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && ![is_register $master]}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc new_net {name} {
  set net [odb::dbNet_create $::block [db_name $name]]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  dict set ::touched [$net getName] 1
  return $net
}

# A new cell starts on the instance that it serves; its inputs are {pin net ...}, and its
# output pin gets a new net named after it.
set added {}
set touched [dict create]
proc add_cell {name master near inputs {output ""}} {
  set lib_master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $::block $lib_master [db_name $name]]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  $inst setLocation {*}[$near getLocation]
  $inst setOrient [$near getOrient]
  $inst setPlacementStatus PLACED
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] 1
  }
  lappend ::added $inst
  if {$output eq ""} {
    return $inst
  }
  set net [new_net ${name}_out]
  [$inst findITerm $output] connect $net
  return $net
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  dict set ::touched [[$iterm getNet] getName] 1
  dict set ::touched [$net getName] 1
  $iterm disconnect
  $iterm connect $net
}

# A clock, reset or scan enable leaf of the same repeater tree as net, of the same polarity,
# with room for one more load under the fanout limit of 8 and nearest to the cell near. The
# search widens one level of the tree at a time.
proc tree_nets {net inverted} {
  set found [list [list $net $inverted]]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[$load isInputSignal] && [is_repeater $master]} {
      lappend found {*}[tree_nets [[output_of $inst] getNet] [expr {$inverted ^ [regexp {^sg13g2_inv} $master]}]]
    }
  }
  return $found
}
proc spare_leaf {net near} {
  lassign [$near getLocation] x y
  set top $net
  set inverted 0
  for {set level 0} {$level < 10} {incr level} {
    set best NULL
    set best_distance 1e12
    foreach item [tree_nets $top 0] {
      lassign $item leaf leaf_inverted
      set loads 0
      set repeaters 0
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
          incr repeaters [is_repeater [[[$iterm getInst] getMaster] getName]]
        }
      }
      if {$leaf_inverted != $inverted || $loads >= 8 || $repeaters > 0} {
        continue
      }
      lassign [[driver_of $leaf] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne "NULL"} {
      return $best
    }
    set driver [driver_of $top]
    if {![is_repeater [[$driver getMaster] getName]]} {
      break
    }
    set inverted [expr {$inverted ^ [regexp {^sg13g2_inv} [[$driver getMaster] getName]]}]
    set top [pin_net $driver A]
  }
  error "no net of the tree of [$net getName] has room for a load of [$near getName]"
}

# buffered copy of a top-level input as the logic sees it, past its port buffer
proc port_signal {name} {
  set net [[$::block findBTerm $name] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] != 1 || ![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      return $net
    }
    set net [pin_net [[lindex $loads 0] getInst] X]
  }
}

# existing registers and nets that the change reads
set slot0 [pin_net [cell {u_link_assigner.slot[0]$_DFF_PP0_}] Q]
set slot1 [pin_net [cell {u_link_assigner.slot[1]$_DFF_PP0_}] Q]
set clk_reset [pin_net [cell {u_link_assigner.slot[0]$_DFF_PP0_}] RESET_B]
set bist_flop [cell {u_apb_regs.bist_run$_DFF_PP0_}]
set bist_run [pin_net $bist_flop Q]
set word_gate [cell u_link_assigner.u_link_word_gate.u_cell]
# the generator starts by the slot counter, between the link words of links 0 and 1 at the
# bottom edge and those of links 2 and 3 above the link FIFOs
set generator [cell {u_link_assigner.slot[0]$_DFF_PP0_}]

# pclk side: LINK_TEST at 0x1C

# decode of word address 7 and of the access phases
set paddr {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend paddr [port_signal "apb_paddr\[$bit\]"]
}
set psel [port_signal apb_psel]
set penable [port_signal apb_penable]
set pwrite [port_signal apb_pwrite]
set pwdata0 [port_signal {apb_pwdata[0]}]
set state0 [pin_net [cell {u_apb_regs.state[0]$_DFFE_PP0P_}] Q]
set state1 [pin_net [cell {u_apb_regs.state[1]$_DFFE_PP0P_}] Q]
set pslverr_flop [cell {u_apb_regs.pslverr$_DFFE_PP0P_}]
set pslverr [pin_net $pslverr_flop Q]
set prdata_flop [cell {u_apb_regs.prdata[0]$_DFFE_PP0P_}]
set control_flop [cell {u_apb_regs.bist_run_reg$_DFFE_PP0P_}]

set upper_zero [add_cell eco_apb_upper_zero sg13g2_nor4_1 $control_flop \
  [list A [lindex $paddr 11] B [lindex $paddr 10] C [lindex $paddr 9] D [lindex $paddr 8]] Y]
set middle_zero [add_cell eco_apb_middle_zero sg13g2_nor3_1 $control_flop \
  [list A [lindex $paddr 7] B [lindex $paddr 6] C [lindex $paddr 5]] Y]
set lower_ones [add_cell eco_apb_lower_ones sg13g2_and3_1 $control_flop \
  [list A [lindex $paddr 4] B [lindex $paddr 3] C [lindex $paddr 2]] X]
set word7 [add_cell eco_apb_word7 sg13g2_and3_1 $control_flop \
  [list A $upper_zero B $middle_zero C $lower_ones] X]
set aligned [add_cell eco_apb_aligned sg13g2_nor2_1 $prdata_flop [list A [lindex $paddr 1] B [lindex $paddr 0]] Y]
set idle [add_cell eco_apb_idle sg13g2_nor2_1 $prdata_flop [list A $state0 B $state1] Y]
set respond [add_cell eco_apb_respond sg13g2_nor2b_1 $control_flop [list A $state1 B_N $state0] Y]
set access [add_cell eco_apb_access sg13g2_and2_1 $control_flop [list A $psel B $penable] X]
set write_ok [add_cell eco_apb_write_ok sg13g2_nor2b_1 $control_flop [list A $pslverr B_N $pwrite] Y]
set commit [add_cell eco_apb_commit sg13g2_and4_1 $control_flop \
  [list A $respond B $access C $write_ok D $word7] X]
set request [add_cell eco_apb_request sg13g2_and4_1 $prdata_flop \
  [list A $idle B $psel C $word7 D $aligned] X]
set read_request [add_cell eco_apb_read_request sg13g2_nor2b_1 $prdata_flop [list A $pwrite B_N $request] Y]

# the register, scan flop like its neighbours
set link_test_reg_flop [add_cell {u_apb_regs.link_test_reg$_DFFE_PP0P_} sg13g2_sdfrbpq_1 $control_flop \
  [list CLK [spare_leaf [pin_net $control_flop CLK] $control_flop] RESET_B [spare_leaf [pin_net $control_flop RESET_B] $control_flop] \
    SCE [spare_leaf [pin_net $control_flop SCE] $control_flop]]]
set link_test_reg [new_net u_apb_regs.link_test_reg]
[$link_test_reg_flop findITerm Q] connect $link_test_reg
set link_test_reg_next [add_cell eco_apb_link_test_next sg13g2_mux2_1 $control_flop \
  [list S $commit A0 $link_test_reg A1 $pwdata0] X]
[$link_test_reg_flop findITerm D] connect $link_test_reg_next

# An access to 0x1C used to end with an error; now it ends without one, and a read
# returns the register in bit 0. Both old values are 0 there, so the new terms merge in.
set pslverr_old [pin_net $pslverr_flop D]
set pslverr_next [add_cell eco_apb_pslverr_next sg13g2_nor2b_1 $pslverr_flop [list A $request B_N $pslverr_old] Y]
move_pin $pslverr_flop D $pslverr_next
set prdata_old [pin_net $prdata_flop D]
set prdata_next [add_cell eco_apb_prdata0_next sg13g2_a21o_1 $prdata_flop \
  [list A1 $read_request A2 $link_test_reg B1 $prdata_old] X]
move_pin $prdata_flop D $prdata_next

# settings word bit 23, held for the transfer like bits 0 to 22
set hold22 [cell {u_apb_regs.settings_hold[22]$_DFFE_PP_}]
# register 22 loads through an a22oi and an inverter, B1 its source and B2 the load enable
set hold_mux [driver_of [pin_net [driver_of [pin_net $hold22 D]] A]]
if {[[$hold_mux getMaster] getName] ne "sg13g2_a22oi_1" || [pin_net $hold_mux B1] ne [pin_net $control_flop Q]} {
  error "the settings hold register 22 no longer loads through an a22oi from BIST_CTRL"
}
set hold_load [pin_net $hold_mux B2]
set hold23_flop [add_cell {u_apb_regs.settings_hold[23]$_DFFE_PP_} sg13g2_sdfrbpq_1 $hold22 \
  [list CLK [spare_leaf [pin_net $hold22 CLK] $hold22] RESET_B [spare_leaf [pin_net $hold22 RESET_B] $hold22] \
    SCE [spare_leaf [pin_net $hold22 SCE] $hold22]]]
set hold23 [new_net {u_apb_regs.settings_hold[23]}]
[$hold23_flop findITerm Q] connect $hold23
set hold23_next [add_cell eco_apb_hold23_next sg13g2_mux2_1 $hold22 [list S $hold_load A0 $hold23 A1 $link_test_reg] X]
[$hold23_flop findITerm D] connect $hold23_next

# clk side: the setting in force, taken with the others on the settings clock
set link_test_flop [add_cell {u_apb_regs.link_test$_DFF_PP0_} sg13g2_sdfrbpq_1 $bist_flop \
  [list CLK [spare_leaf [pin_net $bist_flop CLK] $bist_flop] RESET_B [spare_leaf [pin_net $bist_flop RESET_B] $bist_flop] \
    SCE [spare_leaf [pin_net $bist_flop SCE] $bist_flop] D $hold23]]
set link_test [new_net u_apb_regs.link_test]
[$link_test_flop findITerm Q] connect $link_test

# APPLIED bit 25: the status word's default select had 0 there
set status25_flop [cell {u_apb_regs.status_hold[25]$_DFF_P_}]
set status_select2 [pin_net [cell {u_apb_regs.status_select[2]$_DFFE_PP0P_}] Q]
set status25_old [pin_net $status25_flop D]
set status25_next [add_cell eco_apb_status25_next sg13g2_a21o_1 $status25_flop \
  [list A1 $status_select2 A2 $link_test B1 $status25_old] X]
move_pin $status25_flop D $status25_next

# traffic stop

# BIST_CTRL.run in force used to stop the traffic alone. The whole tree of its output now
# hangs on traffic_stop, a register beside it that takes bist_run OR link_test from the held
# settings word, and the loads that serve the BIST engine, the status word and the scan
# chain are moved back to bist_run itself. A load is judged by the registers that its logic
# reaches.
proc serves_bist {name pin} {
  return [expr {$pin eq "SCD" || [regexp {^u_mbist\.} $name] || [regexp {^u_apb_regs\.status_hold} $name]}]
}
# the kinds of register (bist, stop) that a load pin reaches
proc load_kind {iterm} {
  array unset ::seen
  set kinds [reach $iterm]
  return [lsort -unique $kinds]
}
proc reach {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[is_register $master]} {
    return [expr {[serves_bist [$inst getName] [[$iterm getMTerm] getName]] ? "bist" : "stop"}]
  }
  if {[info exists ::seen([$inst getName])]} {
    return {}
  }
  set ::seen([$inst getName]) 1
  set kinds {}
  set output [output_of $inst]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend kinds {*}[reach $load]
      }
    }
  }
  return $kinds
}
proc net_kind {net} {
  set kinds {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set master [[[$load getInst] getMaster] getName]
    if {[is_repeater $master]} {
      lappend kinds {*}[net_kind [[output_of [$load getInst]] getNet]]
    } else {
      lappend kinds {*}[load_kind $load]
    }
  }
  return [lsort -unique $kinds]
}

set bist_run_n ""
proc bist_source {polarity} {
  if {$polarity} {
    return $::bist_run
  }
  if {$::bist_run_n eq ""} {
    set ::bist_run_n [add_cell eco_bist_run_n sg13g2_inv_1 $::bist_flop [list A $::bist_run] Y]
  }
  return $::bist_run_n
}

set moved_back {}
proc split_tree {net polarity} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    set pin [[$load getMTerm] getName]
    if {[is_repeater $master]} {
      set output [[output_of $inst] getNet]
      set kind [net_kind $output]
      set inverted [regexp {^sg13g2_inv} $master]
      if {$kind eq "bist"} {
        move_pin $inst $pin [bist_source $polarity]
        lappend ::moved_back "[$inst getName]/$pin"
      } elseif {$kind eq "bist stop"} {
        split_tree $output [expr {$inverted ? !$polarity : $polarity}]
      }
      continue
    }
    set kind [load_kind $load]
    if {$kind eq "bist"} {
      move_pin $inst $pin [bist_source $polarity]
      lappend ::moved_back "[$inst getName]/$pin"
    } elseif {$kind eq "bist stop"} {
      # a gate shared by both: a copy on bist_run takes the loads that serve BIST
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set source [expr {$iterm eq $load ? [bist_source $polarity] : [$iterm getNet]}]
          lappend inputs [[$iterm getMTerm] getName] $source
        }
      }
      set output [output_of $inst]
      set copy [add_cell "eco_bist_copy_[$inst getName]" $master $inst $inputs [[$output getMTerm] getName]]
      foreach gate_load [[$output getNet] getITerms] {
        if {![$gate_load isInputSignal]} {
          continue
        }
        set gate_kind [load_kind $gate_load]
        if {$gate_kind eq "bist"} {
          move_pin [$gate_load getInst] [[$gate_load getMTerm] getName] $copy
        } elseif {$gate_kind ne "stop"} {
          error "[[$gate_load getInst] getName] serves both BIST and the traffic stop"
        }
      }
      lappend ::moved_back "copy of [$inst getName]"
    }
  }
}

set stop_next [add_cell eco_apb_traffic_stop_next sg13g2_or2_1 $bist_flop [list A [pin_net $hold22 Q] B $hold23] X]
set stop_flop [add_cell {u_apb_regs.traffic_stop$_DFF_PP0_} sg13g2_sdfrbpq_1 $bist_flop \
  [list CLK [spare_leaf [pin_net $bist_flop CLK] $bist_flop] RESET_B [spare_leaf [pin_net $bist_flop RESET_B] $bist_flop] \
    SCE [spare_leaf [pin_net $bist_flop SCE] $bist_flop] D $stop_next]]
set traffic_stop [new_net u_apb_regs.traffic_stop]
[$stop_flop findITerm Q] connect $traffic_stop
foreach load [$bist_run getITerms] {
  if {[$load isInputSignal]} {
    move_pin [$load getInst] [[$load getMTerm] getName] $traffic_stop
  }
}
split_tree $traffic_stop 1
puts "link test eco: back on bist_run: [join $moved_back {, }]"
foreach load [$bist_run getITerms] {
  if {[$load isInputSignal] && [load_kind $load] ne "bist"} {
    error "[[$load getInst] getName] on bist_run reaches the traffic stop"
  }
}
if {[net_kind $traffic_stop] ne "stop"} {
  error "the traffic stop still reaches the BIST engine or the status word"
}

# link assigner: pattern generator

set test_run_flop_name {u_link_assigner.test_run$_DFF_PP0_}
set slot3 [add_cell eco_link_slot3 sg13g2_and2_1 $generator [list A $slot0 B $slot1] X]

# test_run takes the setting at the end of slot 3, behind a gate of its own
set test_run [new_net u_link_assigner.test_run]
set test_or_run [add_cell eco_link_test_or_run sg13g2_or2_1 $generator [list A $link_test B $test_run] X]
set test_run_take [add_cell eco_link_test_run_take_n sg13g2_nand2_1 $generator [list A $slot3 B $test_or_run] Y]
set test_run_enable [add_cell eco_link_test_run_enable sg13g2_nand2_1 $generator \
  [list A [spare_leaf $clk_reset $generator] B $test_run_take] Y]
# Every clk gate of the top has a delay chain of its own from the gates' tap, which brings its
# clock to the same arrival. A new gate takes the chain of the nearest gate that has not
# lent it yet and stands beside that gate, so the arrival holds and the lending gate's net
# grows by one short branch.
set lent {}
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![is_repeater [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [pin_net $inst A]
  }
}
proc lending_gate {near} {
  lassign [$near getLocation] x y
  set best NULL
  set best_distance 1e12
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [lsearch -exact $::added $inst] >= 0
        || [lsearch -exact $::lent $inst] >= 0 || $inst eq $::word_gate} {
      continue
    }
    set clock [pin_net $inst CLK]
    if {[llength [$clock getITerms]] != 2 || [clock_root $clock] ne "clk"} {
      continue
    }
    lassign [$inst getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  lappend ::lent $best
  return $best
}
set lender [lending_gate $generator]
set test_run_gate [add_cell u_link_assigner.u_test_run_gate.u_cell sg13g2_slgcp_1 $lender \
  [list CLK [pin_net $lender CLK] SCE [spare_leaf [pin_net $lender SCE] $lender] GATE $test_run_enable]]
set test_run_clock [new_net u_link_assigner.test_run_clock]
[$test_run_gate findITerm GCLK] connect $test_run_clock
set scan_enable [pin_net $generator SCE]
set test_run_flop [add_cell $test_run_flop_name sg13g2_sdfrbpq_1 $generator \
  [list CLK $test_run_clock RESET_B [spare_leaf $clk_reset $generator] SCE [spare_leaf $scan_enable $generator] D $link_test]]
[$test_run_flop findITerm Q] connect $test_run

# generator loads at the ends of slots 1 and 3 while the test runs
set load_select [add_cell eco_link_pattern_select sg13g2_mux2_1 $generator [list S $slot1 A0 $test_run A1 $link_test] X]
set pattern_load [add_cell eco_link_pattern_load sg13g2_and2_1 $generator [list A $slot0 B $load_select] X]
set pattern_enable [add_cell eco_link_pattern_enable sg13g2_nand2b_1 $generator \
  [list A_N $pattern_load B [spare_leaf $clk_reset $generator]] Y]
set lender [lending_gate $generator]
set pattern_gate [add_cell u_link_assigner.u_pattern_gate.u_cell sg13g2_slgcp_1 $lender \
  [list CLK [pin_net $lender CLK] SCE [spare_leaf [pin_net $lender SCE] $lender] GATE $pattern_enable]]
# the gate drives the seven state registers through a leaf buffer, as the clock tree's
# gates do, since on its own it left their clock pins a 182 ps transition against 150 ps
set pattern_gate_clock [new_net u_link_assigner.pattern_gate_clock]
[$pattern_gate findITerm GCLK] connect $pattern_gate_clock
set pattern_clock [add_cell eco_link_pattern_clock_leaf sg13g2_buf_4 $pattern_gate [list A $pattern_gate_clock] X]

# The state registers reset to 1, so as elsewhere in the design they hold the inverse
# and reset to 0. sequence(16 + k) is state bit k, the oldest bit in 22.
set state_flops {}
for {set bit 0} {$bit < 7} {incr bit} {
  set flop [add_cell "u_link_assigner.pattern_state\[$bit\]\$_DFF_PP1_" sg13g2_sdfrbpq_1 $generator \
    [list CLK $pattern_clock RESET_B [spare_leaf $clk_reset $generator] SCE [spare_leaf $scan_enable $generator]]]
  set state_n($bit) [new_net "u_link_assigner.pattern_state_n\[$bit\]"]
  [$flop findITerm Q] connect $state_n($bit)
  lappend state_flops $flop
}

# s(n) = s(n-6) XOR s(n-7), sixteen bits a word; bits 10 to 15 read two state bits
# and bit 9 one, whose inversions cancel or need an XNOR
for {set bit 15} {$bit >= 0} {incr bit -1} {
  set newer [expr {$bit + 6}]
  set older [expr {$bit + 7}]
  if {$newer >= 16} {
    set sequence($bit) [add_cell "eco_link_pattern_bit$bit" sg13g2_xor2_1 $generator \
      [list A $state_n([expr {$newer - 16}]) B $state_n([expr {$older - 16}])] X]
  } elseif {$older >= 16} {
    set sequence($bit) [add_cell "eco_link_pattern_bit$bit" sg13g2_xnor2_1 $generator \
      [list A $sequence($newer) B $state_n([expr {$older - 16}])] Y]
  } else {
    set sequence($bit) [add_cell "eco_link_pattern_bit$bit" sg13g2_xor2_1 $generator \
      [list A $sequence($newer) B $sequence($older)] X]
  }
}
for {set bit 0} {$bit < 7} {incr bit} {
  set next_n [add_cell "eco_link_pattern_next_n$bit" sg13g2_inv_1 [lindex $state_flops $bit] [list A $sequence($bit)] Y]
  [[lindex $state_flops $bit] findITerm D] connect $next_n
}

# link words: the loaded pattern merges into each link word register's input, which is 0
# whenever a pattern word loads
for {set bit 0} {$bit < 16} {incr bit} {
  set pattern_bit($bit) [add_cell "eco_link_pattern_word$bit" sg13g2_and2_1 $generator \
    [list A $pattern_load B $sequence($bit)] X]
}
for {set link 0} {$link < 4} {incr link} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set flop [cell "u_link_assigner.link_word\[$link\]\[$bit\]\$_DFFE_PP0P_"]
    set word_old [pin_net $flop D]
    set word_next [add_cell "eco_link_word_next_${link}_$bit" sg13g2_or2_1 $flop \
      [list A $word_old B $pattern_bit($bit)] X]
    move_pin $flop D $word_next
  }
}

# The link word gate used to open on every cycle of a stop; while the test is in force or
# its last word goes out (test_run), it opens only at the loads, so that each pattern word
# is held for two cycles also under BIST.
# Its enable is NAND(reset, A) with A = NOT(slot0 OR stop) through repeaters; the new
# A leaves the stop out while the test is in force.
set gate_logic [driver_of [pin_net $word_gate GATE]]
set gate_term [driver_of [pin_net $gate_logic A]]
set inversions 0
while {[is_repeater [[$gate_term getMaster] getName]]} {
  incr inversions [regexp {^sg13g2_inv} [[$gate_term getMaster] getName]]
  set gate_term [driver_of [pin_net $gate_term A]]
}
if {[[$gate_logic getMaster] getName] ne "sg13g2_nand2_1" || ![string match sg13g2_or2_* [[$gate_term getMaster] getName]]
    || [pin_net $gate_term A] ne $slot0 || $inversions % 2 != 1} {
  error "the link word gate's enable is no longer NAND(reset, NOT(slot0 OR stop))"
}
# That OR took the stop through the tree of BIST run, past a hold delay that serves other
# loads. It now takes it from a buffer of traffic_stop, which pays for the detour of the
# link word inputs to their ORs along the bottom edge.
set stop_branch [pin_net $gate_term B]
set inversions 0
while {$stop_branch ne $traffic_stop} {
  set driver [driver_of $stop_branch]
  if {![is_repeater [[$driver getMaster] getName]]} {
    error "the link word gate's OR does not take the stop through repeaters"
  }
  incr inversions [regexp {^sg13g2_inv} [[$driver getMaster] getName]]
  set stop_branch [pin_net $driver A]
}
if {$inversions % 2 != 0} {
  error "the link word gate's OR takes the stop inverted"
}
set stop_fast [add_cell eco_link_stop_fast sg13g2_buf_2 $gate_term [list A $traffic_stop] X]
move_pin $gate_term B $stop_fast

set stop_not_test [add_cell eco_link_word_stop_not_test sg13g2_nor2b_1 $gate_logic [list A $test_or_run B_N $traffic_stop] Y]
set word_hold [add_cell eco_link_word_hold_n sg13g2_nor2_1 $gate_logic [list A $stop_not_test B $slot0] Y]
move_pin $gate_logic A $word_hold

# link valid: the enabled links at the end of slot 3, held while the test runs
set valid_load [add_cell eco_link_valid_load sg13g2_mux2_1 $generator [list S $slot3 A0 $test_run A1 $link_test] X]
for {set link 0} {$link < 4} {incr link} {
  set flop [cell "u_link_assigner.link_word_valid\[$link\]\$_DFFE_PP0P_"]
  set enable_n [pin_net [cell "u_link_assigner.enable_mask\[$link\]\$_DFF_PP1_"] Q]
  set enable [add_cell "eco_link_enable_$link" sg13g2_inv_1 $flop [list A $enable_n] Y]
  set valid_pattern [add_cell "eco_link_valid_pattern_$link" sg13g2_mux2_1 $flop \
    [list S $slot3 A0 [pin_net $flop Q] A1 $enable] X]
  set valid_old [pin_net $flop D]
  set valid_next [add_cell "eco_link_valid_next_$link" sg13g2_mux2_1 $flop \
    [list S $valid_load A0 $valid_old A1 $valid_pattern] X]
  move_pin $flop D $valid_next
}
puts "link test eco: [llength $added] cells added before repair"

# places: every new cell is legalized into a free site beside the cell that it serves,
# while every cell of release 1.1 stays locked where it is
# The flat timing of both levels, which reads the kit's Liberty with its ranges of pin
# capacitance and the router's extraction, left 0.002 ns on receive FIFO 3 (sample_data to
# head_data), and the coupling of the new wires along the bottom strip to the clock trunk
# takes more than that. The three drivers of that path's long wires are sized up in place,
# each into the fill beside it.
remove_fillers
set resized {}
foreach {name old_master new_master} {_25705_ sg13g2_inv_1 sg13g2_inv_4 load_slew9180 sg13g2_buf_1 sg13g2_buf_4
    max_length10996 sg13g2_buf_2 sg13g2_buf_4} {
  set inst [cell $name]
  if {[[$inst getMaster] getName] ne $old_master} {
    error "$name is no longer a $old_master"
  }
  set box [$inst getBBox]
  set grown [expr {[$box xMin] + [[[ord::get_db] findMaster $new_master] getWidth]}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
        && [$other_box xMin] < $grown && [$other_box xMax] > [$box xMin]} {
      error "$name has no room to grow into a $new_master beside [$other getName]"
    }
  }
  # the origin stays where it was, also for a mirrored cell
  set origin [$inst getLocation]
  $inst swapMaster [[ord::get_db] findMaster $new_master]
  $inst setLocation {*}$origin
  lappend resized $name
}
puts "link test eco: sized up in place: [join $resized {, }]"

# Every cell of release 1.1 stays locked where it is, and the repairs may neither size
# it nor buffer a net that the change left alone.
set start_insts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    lappend start_insts $inst
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
}
set kept_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![string match eco_* [$net getName]]} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts "link test eco: [llength $start_insts] cells and $kept_nets nets kept as they are, [dict size $touched] nets touched"

# The rows beside the link words of links 0 and 1 at the bottom edge are nearly full, so
# each new cell takes the free stretch of a row nearest to the cell that it serves, the
# link word inputs first, then the link valid logic, then the rest.
set occupied [dict create]
proc occupy {box} {
  foreach row $::rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend ::occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}
set rows [$block getRows]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    if {[$box yMax] - [$box yMin] > 3780} {
      occupy $box
    }
  }
}
foreach blockage [$block getBlockages] {
  occupy [$blockage getBBox]
}
proc place_beside {inst} {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 1e12
  foreach row $::rows {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $y) > 200000} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set taken {}
    if {[dict exists $::occupied $row_y]} {
      set taken [lsort -integer -index 0 [dict get $::occupied $row_y]]
    }
    lappend taken [list [$row_box xMax] [$row_box xMax]]
    set start $origin
    foreach span $taken {
      lassign $span span_start span_end
      set free_end [expr {min($span_start, [$row_box xMax])}]
      set lowest [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
      set highest [expr {$origin + (($free_end - $width - $origin) / $site) * $site}]
      if {$free_end - $width >= $origin && $lowest <= $highest} {
        set left [expr {$origin + round(double($x - $origin) / $site) * $site}]
        set left [expr {max($lowest, min($highest, $left))}]
        set distance [expr {abs($left - $x) + abs($row_y - $y)}]
        if {$distance < $best_distance} {
          set best [list $left $row_y [$row getOrient]]
          set best_distance $distance
        }
      }
      set start [expr {max($start, $span_end)}]
    }
  }
  if {$best eq ""} {
    error "no free row within 200 um of [$inst getName]"
  }
  lassign $best left row_y orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  dict lappend ::occupied $row_y [list $left [expr {$left + $width}]]
  return [expr {$best_distance / 1000.0}]
}

set order {}
foreach pattern {eco_link_word_next_* eco_link_valid_* eco_link_enable_* *} {
  foreach inst $added {
    if {[string match $pattern [$inst getName]] && [lsearch -exact $order $inst] < 0} {
      lappend order $inst
    }
  }
}
set farthest 0
foreach inst $order {
  set distance [place_beside $inst]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name [$inst getName]
  }
}
puts "link test eco: [llength $order] cells placed, the farthest $farthest um from its cell ($farthest_name)"
puts "link test eco: global route after the change"
global_route -start_incremental
detailed_placement

# scan: each new register joins the chain of its clock beside the nearest chained register
# that is not the last of its chain
set chain_rows {}
set input [open $::env(FLOW_START_REPORTS)/scan_chains.tsv]
foreach line [split [read $input] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match level* $line]} {
    continue
  }
  lappend chain_rows [split $line "\t"]
}
close $input
proc chain_of {rows name} {
  foreach row $rows {
    if {[lindex $row 4] eq $name} {
      return $row
    }
  }
  return ""
}
proc splice {new_flop clock} {
  set location [$new_flop getLocation]
  set best ""
  set best_distance 1e12
  set last [dict create]
  foreach row $::chain_rows {
    dict set last [lindex $row 1] [lindex $row 3]
  }
  foreach row $::chain_rows {
    lassign $row level chain row_clock position name x y
    if {$row_clock ne $clock || $position == [dict get $last $chain]} {
      continue
    }
    set distance [expr {abs($x * 1000 - [lindex $location 0]) + abs($y * 1000 - [lindex $location 1])}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  lassign $best level chain row_clock position name
  set index [lsearch -exact $::chain_rows $best]
  set next [cell [lindex [lindex $::chain_rows [expr {$index + 1}]] 4]]
  set scan_net [pin_net $next SCD]
  $scan_net setDoNotTouch 0
  dict set ::touched [$scan_net getName] 1
  [$new_flop findITerm SCD] connect $scan_net
  $next setDoNotTouch 0
  move_pin $next SCD [pin_net $new_flop Q]
  $next setDoNotTouch 1
  set box [$new_flop getBBox]
  set x [format %.2f [expr {([$box xMin] + [$box xMax]) / 2000.0}]]
  set y [format %.2f [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  set ::chain_rows [linsert $::chain_rows [expr {$index + 1}] \
    [list $level $chain $clock [expr {$position + 1}] [string map {\\ ""} [$new_flop getName]] $x $y]]
  # renumber the rest of the chain
  for {set row_index [expr {$index + 2}]} {$row_index < [llength $::chain_rows]} {incr row_index} {
    set row [lindex $::chain_rows $row_index]
    if {[lindex $row 1] ne $chain} {
      break
    }
    lset ::chain_rows $row_index 3 [expr {[lindex $row 3] + 1}]
  }
  puts "link test eco: [$new_flop getName] joins chain $chain after $name"
}
foreach flop [list $link_test_flop $stop_flop $test_run_flop {*}$state_flops] {
  splice $flop clk
}
foreach flop [list $link_test_reg_flop $hold23_flop] {
  splice $flop pclk
}
set output [open $reports/scan_chains.tsv w]
puts $output "# generated by flow/recife_eoc/link_test.tcl: the chains of release 1.1 with the link test registers"
puts $output [join {level chain clock position instance x_um y_um} "\t"]
foreach row $chain_rows {
  puts $output [join $row "\t"]
}
close $output

# repair of what the change made fail: slew, load and fanout of the new nets, then timing
estimate_parasitics -placement
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "link test eco: $electrical slew, load and fanout violations before repair"
repair_electrical
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -few_cells
}

# A path of release 1.1 that the change made fail, such as a scan path into a register
# whose clock leaf now drives a new gate too, may be buffered at its endpoint.
proc release_endpoints {side margin} {
  with_output_to_variable text {
    report_checks -path_delay $side -slack_max $margin -group_path_count 1000 -endpoint_path_count 1 -format end
  }
  set released 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)/(\w+) \(sg13g2_\w+\)\s+\S+\s+\S+\s+-?[0-9.]+} $line match name pin]} {
      set inst [$::block findInst $name]
      if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        [[$inst findITerm $pin] getNet] setDoNotTouch 0
        incr released
      }
    }
  }
  return $released
}
if {[worst_hold] < 0.03} {
  set released [release_endpoints min 0.03]
  set held [scan_held_ports]
  set_case_analysis 1 $held
  incr released [release_endpoints min 0.03]
  set_case_analysis 0 $held
  puts "link test eco: $released hold endpoints below 0.03 ns open to repair"
  repair_hold 0.03
}
detailed_placement
global_route -end_incremental
route_in_detail $reports/11_eco_drc.rpt

# once more on the routed wires, where the long wires to the bottom strip and their
# coupling show in full
extract_wires
if {[sta::worst_slack -max] < 0 || [worst_hold] < 0} {
  puts "link test eco: routed setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [worst_hold]] ns, repaired again"
  global_route -start_incremental
  if {[sta::worst_slack -max] < 0} {
    release_endpoints max 0
    repair_timing -setup -few_cells
  }
  if {[worst_hold] < 0.03} {
    release_endpoints min 0.03
    repair_hold 0.03
  }
  detailed_placement
  global_route -end_incremental
  route_in_detail $reports/11_eco_drc.rpt
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
foreach inst $start_insts {
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
global_connect
check_placement -verbose
puts "route violations [detailed_route_num_drvs]"
extract_wires

set cells [llength [$block getInsts]]
puts "link test eco: [llength $added] cells written by the script, $cells cells in all against $start_cells"
report_stage 11_eco
save_stage 11_eco
