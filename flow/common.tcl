set ::level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x32_c2_bm_bist

set corner slow
if {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne ""} {
  set corner $::env(FLOW_CORNER)
}
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

set_thread_count $::env(FLOW_THREADS)

# one corner, or several by name, each with the block views of that corner
proc read_libraries {{corners ""}} {
  global kit sram corner cell_corner sram_corner
  if {$corners eq ""} {
    set corners [list $corner]
  } else {
    define_corners {*}$corners
  }
  foreach name $corners {
    set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($name).lib \
      $kit/sg13g2_sram/lib/${sram}_$sram_corner($name).lib]
    if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
      lappend files {*}[glob $::env(FLOW_BLOCK_VIEWS)/*_$name.lib]
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $name $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc read_physical {} {
  global kit sram
  # the flow platform's technology and cell views, as sign-off reads them
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/$sram.lef
  if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
    foreach lef [glob $::env(FLOW_BLOCK_VIEWS)/*.lef] {
      read_lef $lef
    }
  }
}

proc read_constraints {} {
  global platform
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
}

proc load_stage {name {corners ""}} {
  global results
  read_libraries $corners
  read_db $results/$name.odb
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
  # no repair against crosstalk, which no limit asks for
  set_signoff_parts -noise_cures 0
}

# hold margin into the SRAMs, on top of the constraints' 0.05 ns of hold uncertainty
proc set_hold_margins {} {
  global sram
  set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram" *]
  if {[llength $srams] > 0} {
    set_clock_uncertainty -hold 0.15 [get_pins -of_objects $srams -filter "name == A_CLK"]
  }

  # The top's link outputs are timed flat against the mean arrival of every register, the
  # quadrants' too, with no credit for a clock path shared with that reference. Here the mean
  # takes the top's registers alone and the reference shares the center tap's tree, which hid
  # about 0.15 ns of hold at the fast corner, so these outputs keep 0.2 ns more.
  # The scan outputs of the top's own clk chains, 16 and 17, are timed so too in shift mode,
  # where flat timing read them 0.016 ns short at the fast corner.
  set links [get_ports -quiet {link_data[*] link_valid[*] link_phase}]
  if {[llength $links] > 0 && [info exists ::clock_tree_built] && $::clock_tree_built} {
    lappend links {*}[get_ports -quiet {scan_out[16] scan_out[17]}]
    set_output_delay {*}[at_mean_arrival clk] -min -0.2 $links
  }
}

# The functional constraints hold scan_en and scan_mode at 0, which leaves the shift paths,
# scan data pins and the scan outputs behind their gates, untimed. Hold is worst of the two
# modes, and is repaired in each: shift differs only in its period, which hold does not read.
proc scan_held_ports {} {
  return [get_ports -quiet {scan_en scan_mode}]
}

proc worst_hold {} {
  set worst [sta::worst_slack -min]
  set held [scan_held_ports]
  if {[llength $held] > 0} {
    set_case_analysis 1 $held
    set worst [expr {min($worst, [sta::worst_slack -min])}]
    set_case_analysis 0 $held
  }
  return $worst
}

# A setup margin keeps hold cells off paths whose setup slack would fall below it.
proc repair_hold {margin {setup_margin 0.0}} {
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
  set held [scan_held_ports]
  if {[llength $held] > 0} {
    set_case_analysis 1 $held
    puts "shift mode: worst hold [format %.3f [sta::worst_slack -min]] ns before repair"
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
    set_case_analysis 0 $held
  }
}

# Wires of the routed layout, extracted with their coupling and read back as a SPEF, as the
# hand-off views and sign-off take them. Extraction for timing alone gave about 10% less load
# on long nets, and a routed quadrant 0.19 ns more setup slack than sign-off read.
proc extract_wires {} {
  global platform results
  # a level with a model of its own for its routed wires extracts by that
  set model $::env(FLOW_ROOT)/flow/$::level/wires.tcl
  if {[file exists $model]} {
    source $model
    return
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/wires.spef
  read_spef $results/wires.spef
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# routing tracks on the cells' grid, 0.48 um across and 0.42 um along the rows
proc make_flow_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# timing of a stage at every loaded corner, on the parasitics at hand
proc report_stage {name} {
  global reports
  set report $reports/${name}_timing.rpt
  close [open $report w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach side {max min} {
      report_checks -corner $corner -path_delay $side -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 >> $report
      report_checks -corner $corner -path_delay $side -group_path_count 100 -format end -digits 3 >> $report
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_skew -digits 3 >> $report
  report_clock_latency -digits 3 >> $report
  foreach side {max min} {
    report_wns -$side -digits 3
    report_tns -$side -digits 3
    report_worst_slack -$side -digits 3
  }
  report_design_area
  report_design_area >> $report
}

# Repair can string rebuffer cells into long chains on a side path and then fail on it. These
# are the chains of at least the given length, each whole, for remove_buffers.
proc rebuffer_chains {least} {
  set previous {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set before ""
    if {$input eq "NULL"} {
      dict set previous [$inst getName] $before
      continue
    }
    set net [$input getNet]
    if {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
        set before [[$driver getInst] getName]
      }
    }
    dict set previous [$inst getName] $before
  }
  set names {}
  dict for {name before} $previous {
    set chain [list $name]
    while {$before ne ""} {
      lappend chain $before
      set before [dict get $previous $before]
    }
    if {[llength $chain] >= $least} {
      lappend names {*}$chain
    }
  }
  return [lsort -unique $names]
}

# setup repair, then the same again once long rebuffer chains are taken out, if it still fails
proc repair_setup {args} {
  repair_timing -setup {*}$args
  if {[sta::worst_slack -max] < 0} {
    set chains [rebuffer_chains 6]
    puts "rebuffer chains: [llength $chains] cells in chains of 6 or more"
    if {[llength $chains] > 0} {
      remove_buffers {*}$chains
      repair_timing -setup {*}$args
    }
  }
}

# Nets whose global routes cross each cut, against the tracks there, layer by layer. A cut is
# {name x0 y0 x1 y1}: a vertical line where x0 = x1, counted on the horizontal layers, or a
# horizontal one where y0 = y1, counted on the vertical layers.
proc report_congestion_cuts {file cuts} {
  global results
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set guides $results/route_guides.txt
  write_guides $guides
  set crossings {}
  set input [open $guides]
  set net ""
  while {[gets $input line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
      set net $line
    }
    if {[llength $line] != 5} {
      continue
    }
    lassign $line gx0 gy0 gx1 gy1 layer
    foreach cut $cuts {
      lassign $cut name x0 y0 x1 y1
      set across [expr {$x0 == $x1}]
      if {$across} {
        set hit [expr {$gx0 < $x0 * $dbu && $gx1 > $x0 * $dbu && $gy1 > $y0 * $dbu && $gy0 < $y1 * $dbu}]
      } else {
        set hit [expr {$gy0 < $y0 * $dbu && $gy1 > $y0 * $dbu && $gx1 > $x0 * $dbu && $gx0 < $x1 * $dbu}]
      }
      if {$hit} {
        dict set crossings "$name $layer" $net 1
      }
    }
  }
  close $input
  set output [open $file w]
  puts $output [format "%-24s %-8s %8s %8s %6s" cut layer nets tracks use]
  foreach cut $cuts {
    lassign $cut name x0 y0 x1 y1
    set span [expr {$x0 == $x1 ? $y1 - $y0 : $x1 - $x0}]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      set horizontal [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
      if {$horizontal != ($x0 == $x1)} {
        continue
      }
      set pitch [expr {$horizontal ? 0.42 : 0.48}]
      set nets [expr {[dict exists $crossings "$name $layer"] ? [dict size [dict get $crossings "$name $layer"]] : 0}]
      set tracks [expr {int($span / $pitch)}]
      puts $output [format "%-24s %-8s %8d %8d %5.0f%%" $name $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
    }
  }
  close $output
  file delete $guides
}

# The nets that the router's last markers name lose their wires and are routed again, up to
# twice, each time from another seed.
proc mend_route_violations {report} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 2 && [detailed_route_num_drvs] > 0} {incr round} {
    set input [open $report]
    set text [read $input]
    close $input
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet [string map {\\ ""} $name]]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch $nets $net] < 0} {
        lappend nets $net
      }
    }
    puts "route violations [detailed_route_num_drvs]: routing [llength $nets] nets again"
    if {[llength $nets] == 0} {
      break
    }
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    detailed_route -output_drc $report -verbose 1 -or_seed $round
  }
}

# The router cures antennas only on a clean route, so what it leaves gets diodes and bridges,
# and a second route.
proc route_in_detail {report} {
  detailed_route -output_drc $report -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $report -verbose 1
  }
  mend_route_violations $report
}

# Ports whose net reaches anything but exactly one buffer, besides clock inputs, which the tree's
# root buffer serves. Antenna diodes don't count beside a buffer, and a quadrant pin stands for
# the buffer that the quadrant has at each of its own ports, unless the pin has no arc in its
# timing view beyond the wire to it, as an unread input has, or an antenna diode shares its
# net: sign-off, which sees the quadrant as a timing view, then finds the port meeting a cell
# that is no buffer.
proc bare_ports {} {
  set bare {}
  foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set pins {}
    set diodes 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_antennanp"} {
        lappend pins $pin
      } else {
        incr diodes
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    if {[llength $pins] != 1 || ![regexp {^(sg13g2_(buf|dlygate)|eoc_quadrant$)} [get_property [get_cells -of_objects $pins] ref_name]]} {
      lappend bare $port
    } elseif {[get_property [get_cells -of_objects $pins] ref_name] eq "eoc_quadrant"
        && ($diodes > 0 || [llength [get_timing_edges -from $pins]] + [llength [get_timing_edges -to $pins]] <= 1)} {
      lappend bare $port
    }
  }
  return $bare
}

# a buffer at every port that still lacks one, such as ports under case analysis, which
# buffer_ports leaves out
proc buffer_bare_ports {} {
  set count 0
  foreach port [bare_ports] {
    set net [get_name [get_nets -of_objects $port]]
    if {[get_property $port direction] eq "input"} {
      insert_buffer -buffer_cell sg13g2_buf_2 -net $net -buffer_name port_buffer -net_name port_net
    } else {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $port -buffer_name port_buffer -net_name port_net
    }
    incr count
  }
  puts "port buffers added: $count"
  return $count
}

# The functional constraints hold scan_en and scan_mode at 0, which leaves the nets behind them
# constant and unchecked, but shift switches them. Slew and load are repaired a second time with
# that hold lifted.
proc repair_electrical {} {
  # The top's nets run for millimetres, and the quadrant isolation enables reach forty clamps
  # across a quadrant's width: unbuffered wires longer than 800 um left six clamp inputs at
  # 1.26 ns against the 1.0 ns data limit at sign-off, which the routed repair could not cut.
  set options {-slew_margin 20 -cap_margin 20}
  if {$::level eq "recife_eoc"} {
    lappend options -max_wire_length 800
  }
  repair_design {*}$options
  set held [get_ports -quiet {scan_en scan_mode}]
  if {[llength $held] > 0} {
    unset_case_analysis $held
    repair_design {*}$options
    set_case_analysis 0 $held
  }
}

# At the top, a cell that placement or a repair leaves over a quadrant goes to the strip on
# the side of its connections, before legalization would take the nearer strip: a net from
# one strip to the other has no free track across a quadrant. Cells joined to both sides stay
# with the bottom strip, cells joined only to others over the quadrant are settled in a later
# pass, and a cell nearer the center than the strip is left to go into the center.
proc keep_off_quadrants {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eoc_quadrant"} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] == 0} {
    return
  }
  set strip_bottom [[lindex $boxes 0] yMin]
  set strip_top [[lindex $boxes 0] yMax]
  set die_top [[$block getDieArea] yMax]
  set edges [lsort -integer [concat {*}[lmap box $boxes {list [$box xMin] [$box xMax]}]]]
  lassign [lrange $edges 3 4] center_left center_right
  set moved 0
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$y < $strip_bottom || $y >= $strip_top} {
        continue
      }
      set over 0
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          set over 1
        }
      }
      if {!$over} {
        continue
      }
      set low 0
      set high 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} {
            continue
          }
          set other_y [lindex [$other_inst getLocation] 1]
          if {$other_y < $strip_bottom} {
            incr low
          } elseif {$other_y >= $strip_top} {
            incr high
          }
        }
      }
      if {$low == 0 && $high == 0 && $pass < 2} {
        continue
      }
      set y_new [expr {$high > 0 && $low == 0 ? ($strip_top + $die_top) / 2 : $strip_bottom / 2}]
      # a cell nearer the center than that strip is left for legalization to take into the center
      set to_center [expr {min(abs($x - $center_left), abs($x - $center_right))}]
      if {$to_center < abs($y_new - $y)} {
        continue
      }
      $inst setLocation $x $y_new
      incr moved
    }
  }
  puts "cells moved off the quadrants to the strip of their connections: $moved"
}

# Hold repair puts the delay cells and buffers of the bottom-edge inputs beside their ports,
# and they filled the center's bottom row. Such a cell in the bottom two rows moves halfway
# toward the cell that it drives, at most 30 um up, before legalization.
proc ease_bottom_edge {} {
  if {$::level ne "recife_eoc"} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set edge [expr {[[$block getCoreArea] yMin] + 2 * 3.78 * $dbu}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![hold_cell $inst] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $edge} {
      continue
    }
    # the first cell after a chain of such cells
    set cell $inst
    for {set step 0} {$step < 16 && $cell ne "" && ($cell eq $inst || [hold_cell $cell])} {incr step} {
      set next ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
              set next [$load getInst]
              break
            }
          }
        }
      }
      set cell $next
    }
    if {$cell eq ""} {
      continue
    }
    lassign [$cell getLocation] load_x load_y
    set new_y [expr {min(($y + $load_y) / 2, $y + 30 * $dbu)}]
    if {$new_y > $y} {
      $inst setLocation [expr {($x + $load_x) / 2}] $new_y
      incr moved
    }
  }
  puts "delay cells moved up from the bottom edge: $moved"
}

proc hold_cell {inst} {
  expr {[string match sg13g2_dlygate* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}
}
