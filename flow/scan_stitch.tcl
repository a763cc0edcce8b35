set block [ord::get_db_block]
set dbu [$block getDefUnits]

# chains of each clock, and the axis along which the clock's flip-flops are cut into them
if {$::level eq "eoc_quadrant"} {
  set chains_of {clk {0 1 2 3}}
  set cut_axis y
} elseif {$::level eq "recife_eoc"} {
  set chains_of {clk {16 17} pclk {18}}
  set cut_axis x
} else {
  error "no scan plan for level $::level"
}
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set column_width 20.0

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc driver_of {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return $term
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *BTerm* $driver]} {
      return [plain_name $driver]
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_*lgcp_* $cell]} {
      set iterm [[$driver getInst] findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $cell]} {
      set iterm [[$driver getInst] findITerm A]
    } else {
      error "clock of [plain_name [$iterm getInst]] passes $cell [plain_name [$driver getInst]]"
    }
  }
  error "clock of [plain_name [$iterm getInst]] is deeper than 64 cells"
}

proc port_x {name} {
  global block dbu
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  lassign [$term getFirstPinLocation] placed x y
  if {!$placed} {
    error "port $name has no place"
  }
  expr {$x / double($dbu)}
}

# flip-flops by clock, with their centres in um
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {![$inst isPlaced]} {
    error "[plain_name $inst] is not placed"
  }
  if {[string match {*_sync.*} [plain_name $inst]]} {
    error "[plain_name $inst] is a synchronizer stage with a scan input"
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $chains_of $clock]} {
    error "[plain_name $inst] is clocked by '$clock', which has no chain"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Each clock's flip-flops are cut into equal parts along the axis. A chain starts at the end of its
# part nearer its pins, runs to the far end through the lower half and comes back through the upper
# half, in columns of alternating direction.
set order {}
dict for {clock chains} $chains_of {
  if {![dict exists $flops $clock]} {
    error "no flip-flop on $clock"
  }
  set members [lsort -real -index [expr {$cut_axis eq "x" ? 1 : 2}] [dict get $flops $clock]]
  set count [llength $members]
  set parts [llength $chains]
  for {set part 0} {$part < $parts} {incr part} {
    set chain [lindex $chains $part]
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set group [lsort -real -index 2 [lrange $members $first $last]]
    set middle [expr {[llength $group] / 2}]
    set port [port_x "scan_in\[$chain\]"]
    set xs [lmap flop $group { lindex $flop 1 }]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set start [expr {abs($port - $west) <= abs($port - $east) ? $west : $east}]
    set path {}
    foreach half [list [lrange $group 0 [expr {$middle - 1}]] [lrange $group $middle end]] way {out back} {
      set keyed {}
      foreach flop $half {
        lassign $flop inst x y
        set column [expr {int(abs($x - $start) / $column_width)}]
        lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
      }
      set keyed [lsort -real -index 2 $keyed]
      set keyed [lsort -integer -index 1 [expr {$way eq "out" ? "-increasing" : "-decreasing"}] $keyed]
      lappend path {*}[lmap item $keyed { lindex $item 0 }]
    }
    dict set order $chain [list $clock $path]
  }
}

proc loads_on {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  concat $loads [lmap term [$net getBTerms] { if {[$term getIoType] ne "OUTPUT"} continue; set term }]
}

# true of a net that a tie cell drives, through buffers and inverters
proc is_constant {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {![string match *ITerm* $driver]} {
      return 0
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_tie(lo|hi)$} $cell]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv)_} $cell]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# removes the constant's cells and nets that no longer drive anything
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [loads_on $net]] == 0} {
    set driver [driver_of $net]
    set before NULL
    if {[string match *ITerm* $driver]} {
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set before [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $before
  }
}

# stitch
dict for {chain entry} $order {
  lassign $entry clock path
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous
  }
  if {[llength [loads_on $previous]] > 0} {
    error "scan_in\[$chain\] already drives [llength [loads_on $previous]] pins"
  }
  foreach inst $path {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # scan_out is tied low in the RTL. The chain takes the constant's place, behind the port buffer if
  # there is one, because placement may have merged the tie into a buffer tree that other pins share.
  set sink [$block findBTerm "scan_out\[$chain\]"]
  set driver [driver_of [$sink getNet]]
  if {[string match *ITerm* $driver] && [string match *scan_gate* [plain_name [$driver getInst]]]} {
    # the gate that holds the pin low outside scan mode: the chain takes its data input
    set sink [[$driver getInst] findITerm A]
    set driver [driver_of [$sink getNet]]
  }
  if {[string match *ITerm* $driver] && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
      && [llength [loads_on [$sink getNet]]] == 1} {
    set sink [[$driver getInst] findITerm A]
  }
  set tied [$sink getNet]
  if {![is_constant $tied]} {
    error "scan_out\[$chain\] is not tied in the netlist"
  }
  $sink disconnect
  $sink connect $previous
  remove_unloaded $tied
}

# walk each chain from its scan_in and compare it with the order it was given
proc follow {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set path {}
  while {1} {
    set next {}
    set out 0
    foreach load [loads_on $net] {
      if {[string match *BTerm* $load]} {
        if {[plain_name $load] eq "scan_out\[$chain\]"} {
          set out 1
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      } elseif {[string match *scan_gate* [plain_name [$load getInst]]] && [[$load getMTerm] getName] eq "A"} {
        foreach term [loads_on [[[$load getInst] findITerm X] getNet]] {
          if {[string match *BTerm* $term] && [plain_name $term] eq "scan_out\[$chain\]"} {
            set out 1
          }
        }
      } elseif {[regexp {^sg13g2_buf_} [[[$load getInst] getMaster] getName]] && [llength $path] > 0} {
        foreach term [loads_on [[[$load getInst] findITerm X] getNet]] {
          if {[string match *BTerm* $term] && [plain_name $term] eq "scan_out\[$chain\]"} {
            set out 1
          }
        }
      }
    }
    if {$out && [llength $next] == 0} {
      return $path
    }
    if {[llength $next] != 1} {
      error "chain $chain forks or breaks after [llength $path] flip-flops"
    }
    lappend path [lindex $next 0]
    if {[llength $path] > 100000} {
      error "chain $chain does not end"
    }
    set net [[[lindex $next 0] findITerm Q] getNet]
  }
}

if {[info exists ::reports]} {
  set report_file $::reports/scan_chains.tsv
} else {
  set report_file build/$::level/scan_chains.tsv
}
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "# generated by flow/scan_stitch.tcl: one line per scan flip-flop in chain order"
puts $report "level\tchain\tclock\tposition\tinstance\tx_um\ty_um"

puts "scan chains ($::level)"
dict for {chain entry} $order {
  lassign $entry clock path
  set found [follow $chain]
  if {$found ne $path} {
    error "chain $chain does not follow its order: [llength $found] flip-flops found, [llength $path] given"
  }
  set length 0.0
  set last_x 0.0
  set last_y 0.0
  set position 0
  foreach inst $path {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$position > 0} {
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
    puts $report [join [list $::level $chain $clock $position [plain_name $inst] [format %.2f $x] [format %.2f $y]] \t]
    incr position
  }
  puts [format "  chain %2d  %-4s  %5d flip-flops  %8.0f um between them  first %s  last %s" $chain $clock \
          [llength $path] $length [plain_name [lindex $path 0]] [plain_name [lindex $path end]]]
}
close $report
puts "chain report: $report_file"
