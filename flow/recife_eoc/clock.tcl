set block [ord::get_db_block]
set dbu [$block getDefUnits]

# quadrants by index, and the top center between Q1 and Q2
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eoc_quadrant" && [regexp {quadrant[^0-9]*([0-9]+)} [$inst getName] -> quadrant]} {
    set quadrant_box($quadrant) [$inst getBBox]
  }
}
set center_left [expr {[$quadrant_box(1) xMax] / double($dbu)}]
set center_right [expr {[$quadrant_box(2) xMin] / double($dbu)}]
set center_middle [expr {($center_left + $center_right) / 2.0}]

# clk trunk in the bottom strip, on its middle row: from the root at the port to a tap under
# the middle of each outer channel, then the same length each way to the quadrants' clock
# pins, every branch of the same length. Repeaters stand about 500 um apart.
set trunk_y [expr {3.78 + 4 * 3.78}]
set channel_taps [list [expr {([$quadrant_box(0) xMax] + [$quadrant_box(1) xMin]) / 2.0 / $dbu}] \
  [expr {([$quadrant_box(2) xMax] + [$quadrant_box(3) xMin]) / 2.0 / $dbu}]]
set repeater_pitch 500
set trunk_cell sg13g2_buf_16

proc place_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  place_inst -name $name -location [list [expr {round($x / 0.48) * 0.48}] $y] -status PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_cells $name
  return $output
}

# a straight run of repeaters from x0 to x1, the last one at x1
proc trunk_run {prefix x0 x1 input} {
  set steps [expr {max(1, round(abs($x1 - $x0) / double($::repeater_pitch)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set net [place_buffer ${prefix}_$step $::trunk_cell $x $::trunk_y $net]
    lappend ::trunk_nodes [list $x $net]
  }
  return $net
}

# every load of the port's net, taken off it
set clk_net [[$block findBTerm clk] getNet]
set quadrant_pins {}
set sinks {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "eoc_quadrant"} {
    lappend quadrant_pins $iterm
  } else {
    lappend sinks $iterm
  }
  $iterm disconnect
}
if {[llength $quadrant_pins] != 4} {
  error "expected the clock pins of 4 quadrants on clk, found [llength $quadrant_pins]"
}

# Both trunk halves and all four branches must come out of equal length: the channel taps lie
# as far from the root as each other, and every quadrant clock pin as far from its tap.
set clock_pin_x {}
foreach iterm $quadrant_pins {
  lassign [$iterm getAvgXY] found x y
  lappend clock_pin_x [expr {$x / double($dbu)}]
}
set clock_pin_x [lsort -real $clock_pin_x]
set branch_lengths [list [expr {[lindex $channel_taps 0] - [lindex $clock_pin_x 0]}] [expr {[lindex $clock_pin_x 1] - [lindex $channel_taps 0]}] \
  [expr {[lindex $channel_taps 1] - [lindex $clock_pin_x 2]}] [expr {[lindex $clock_pin_x 3] - [lindex $channel_taps 1]}]]
set branch_length [expr {([tcl::mathop::+ {*}$branch_lengths]) / 4.0}]
set trunk_lengths [list [expr {$center_middle - [lindex $channel_taps 0]}] [expr {[lindex $channel_taps 1] - $center_middle}]]
puts [format "clk trunk: %.2f and %.2f um to the channel taps, branches %s um" {*}$trunk_lengths \
  [join [lmap length $branch_lengths {format %.2f $length}] " "]]
if {abs([lindex $trunk_lengths 0] - [lindex $trunk_lengths 1]) > 1 || \
    [tcl::mathfunc::max {*}$branch_lengths] - [tcl::mathfunc::min {*}$branch_lengths] > 1} {
  error "the clk trunk's halves or branches differ by more than 1 um"
}

set trunk_cells {}
set trunk_nodes {}
set root [place_buffer clk_trunk_root $trunk_cell $center_middle $trunk_y $clk_net]
lappend trunk_nodes [list $center_middle $root]
set branch_ends {}
foreach tap $channel_taps side {west east} {
  set tap_net [trunk_run clk_trunk_$side $center_middle $tap $root]
  lappend branch_ends [list [expr {$tap - $branch_length}] [trunk_run clk_trunk_${side}_outer $tap [expr {$tap - $branch_length}] $tap_net]]
  lappend branch_ends [list [expr {$tap + $branch_length}] [trunk_run clk_trunk_${side}_inner $tap [expr {$tap + $branch_length}] $tap_net]]
}

# each quadrant's pin on the branch that ends below it
foreach iterm $quadrant_pins {
  set box [[$iterm getInst] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set best [lindex [lsort -real -index 0 [lmap end $branch_ends {list [expr {abs([lindex $end 0] - $pin_x)}] [lindex $end 1]}]] 0]
  if {[lindex $best 0] > 60} {
    error "no branch of the trunk ends under [[$iterm getInst] getName]"
  }
  $iterm connect [lindex $best 1]
}

# Registers and SRAMs hang on three taps: the center's at the root, and one for each side's
# strip at the trunk repeater nearest the middle of that side's registers. The clock gates of
# each side hang on a tap of their own beside it, so that each tap's delay chain below can bring
# its registers to the quadrants' edge: behind a gate and its own tree, the registers see the
# edge about 0.6 ns after those on the same tap without one.
set tap_names {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set side [expr {$x < $center_left ? "west" : ($x > $center_right ? "east" : "center")}]
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    append side _gates
  }
  if {$side ni $tap_names} {
    lappend tap_names $side
    set tap_sinks($side) {}
  }
  lappend tap_sinks($side) [list $x $iterm]
}
set tap_nets {}
foreach side [lsort $tap_names] {
  set middle [expr {[tcl::mathop::+ {*}[lmap sink $tap_sinks($side) {lindex $sink 0}]] / [llength $tap_sinks($side)]}]
  set node [lindex [lsort -real -index 0 [lmap node $trunk_nodes {list [expr {abs([lindex $node 0] - $middle)}] {*}$node}]] 0]
  set row [expr {[string match *_gates $side] ? 2 : 1}]
  set tap [place_buffer clk_tap_$side sg13g2_buf_8 [lindex $node 1] [expr {$trunk_y - $row * 3.78}] [lindex $node 2]]
  foreach sink $tap_sinks($side) {
    [lindex $sink 1] connect $tap
  }
  dict set tap_nets $side $tap
  puts "clk tap $side: [llength $tap_sinks($side)] sinks, at x [format %.0f [lindex $node 1]]"
}
global_connect
keep_off_quadrants
ease_bottom_edge
detailed_placement
foreach name $trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}

# pclk: the port's net and the nets behind its clock gates
set pclk_nets [list [get_name [get_nets -of_objects [get_ports pclk]]]]
foreach inst [get_cells -of_objects [get_nets -of_objects [get_ports pclk]]] {
  if {[get_property $inst ref_name] eq "sg13g2_slgcp_1"} {
    lappend pclk_nets [get_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
  }
}

# the nets behind clk's gates, at every depth, get trees of their own
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend found [$output getName] {*}[gated_nets $output]
      }
    }
  }
  return $found
}
set clk_gated_nets {}
foreach net [dict values $tap_nets] {
  lappend clk_gated_nets {*}[gated_nets $net]
}
puts "clk gated nets: [llength $clk_gated_nets]"

# leaf trees below the taps, within the Liberty's fanout limit of 8
set leaf_nets [concat [lmap net [dict values $tap_nets] {$net getName}] $clk_gated_nets $pclk_nets]
clock_tree_synthesis -clk_nets $leaf_nets -sink_clustering_size 8 -max_skew 0.15
report_cts

# A compact tree may hang more leaves on its port than the fanout limit of 8 allows (twelve on
# pclk): they are shared out among root buffers.
foreach port {pclk} {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
  if {[llength $loads] <= 8} {
    continue
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0.0
    set y 0.0
    foreach pin $members {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double($dbu) / [llength $members]}]
      set y [expr {$y + $pin_y / double($dbu) / [llength $members]}]
    }
    insert_buffer -load_pins $members -buffer_cell sg13g2_buf_8 -buffer_name ${port}_root_$group \
      -net_name ${port}_root_$group -location [list $x $y]
  }
  puts "$port: [llength $loads] leaves shared out among $groups root buffers"
}

# Each tap waits, behind a chain of buffers, until the quadrants' registers see the edge: the
# arrival at the quadrant's pin plus its insertion delay, which the quadrant's timing view of
# each corner gives as the mean of its shortest and longest clock tree path.
proc view_insertion {corner} {
  set file [glob $::env(FLOW_BLOCK_VIEWS)/eoc_quadrant_$corner.lib]
  set text [read [open $file]]
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;.*?values\\(\"(\[0-9.\]+)," $text -> value]} {
      error "no $kind in $file"
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2}]
}

proc mean_arrival {pins corner} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    set at [string first "(clk ^) r " $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + 10}] end] %f:%f early late] == 2} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clk arrival at [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set quadrant_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == eoc_quadrant" *] -filter "name == clk"]
foreach corner {slow fast} {
  set target($corner) [expr {[mean_arrival $quadrant_clock_pins $corner] + [view_insertion $corner]}]
  puts [format "clk at the quadrants' registers, %s corner: %.3f ns" $corner $target($corner)]
}

# how far, on the mean of both corners, a tap's registers see the edge before the quadrants' do
proc shortfall {pins} {
  return [expr {(($::target(slow) - [mean_arrival $pins slow]) + ($::target(fast) - [mean_arrival $pins fast])) / 2.0}]
}

# Steps of one buffer each, ahead of the tap's driver, until the mean arrival at a sample of the
# tap's registers is within half a step of the target, taken as the mean of the shortfalls at
# the slow and the fast corner. The top's path to a tap (trunk wire, buffers) and the quadrant's
# (trunk, branch and its own tree) do not scale alike between corners: balanced at the slow
# corner alone, the top's registers saw the edge 0.09 to 0.12 ns before the quadrants' at the
# fast corner, which flat timing charged to hold at the link outputs. Buffers rather than delay
# cells keep the steps' own scaling near the trees'. The steps stand ahead of the tap's
# sg13g2_buf_8, which stays the last stage and drives the roots of the tap's tree: at the end of
# the chain, an sg13g2_buf_2 drove the west tree's roots, 1.1 mm apart, with a 0.64 ns edge.
# a tap's register and SRAM clock pins, through its tree and its gates, since a gate's own pin
# sees the edge earlier than the registers behind it
proc tap_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
    } else {
      lappend found $iterm
      continue
    }
    if {$output ne "NULL"} {
      lappend found {*}[tap_registers $output]
    }
  }
  return $found
}

# the clock gates that a tap's tree reaches, through its buffers and inverters
proc tap_gates {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[tap_gates $output]
      }
    }
  }
  return $found
}

proc register_pins {iterms} {
  set every [expr {max(1, [llength $iterms] / 300)}]
  set pins {}
  for {set index 0} {$index < [llength $iterms]} {incr index $every} {
    set iterm [lindex $iterms $index]
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

set chain 0
dict for {side net} $tap_nets {
  set tap_driver [[$net getFirstOutput] getInst]
  set tap_input [get_pins "[$tap_driver getName]/A"]
  lassign [$tap_driver getLocation] tap_x tap_y
  set location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]
  # A gates tap's chain is set for its latest gate, and the earlier gates get delays of their
  # own below, since one chain cannot bring gates whose registers lie far apart to one edge.
  if {[string match *_gates $side]} {
    set latest {}
    foreach gate [tap_gates $net] {
      set gate_pins [register_pins [tap_registers [[$gate findITerm GCLK] getNet]]]
      if {[llength $gate_pins] > 0 && ([llength $latest] == 0 || [shortfall $gate_pins] < [lindex $latest 0])} {
        set latest [list [shortfall $gate_pins] $gate_pins]
      }
    }
    set pins [lindex $latest 1]
  } else {
    set pins [register_pins [tap_registers $net]]
  }
  set shortfall [shortfall $pins]
  foreach cell {sg13g2_buf_2} share {0.5} {
    set step 0.0
    while {$shortfall > max($share * $step, 0.02) && $chain < 200} {
      set name clk_delay_$chain
      insert_buffer -load_pins $tap_input -buffer_cell $cell -buffer_name $name -net_name $name -location $location
      incr chain
      estimate_parasitics -placement
      set later [shortfall $pins]
      set step [expr {$shortfall - $later}]
      # a step that overshoots by more than it was short is taken back
      set added [get_cells -quiet $name*]
      if {-$later > $shortfall && [llength $added] > 0} {
        remove_buffers $added
        estimate_parasitics -placement
        break
      }
      set shortfall $later
    }
  }
  foreach corner {slow fast} {
    puts [format "clk tap %s, %s corner: registers at %.3f ns, the quadrants' at %.3f ns" $side $corner \
      [mean_arrival $pins $corner] $target($corner)]
  }
}
puts "clk delay cells: $chain"

# each gate of a gates tap that leaves its registers short of the quadrants' edge gets buffers
# ahead of its clock pin, one at a time, until it is within half a step
set gate_delays 0
dict for {side net} $tap_nets {
  if {![string match *_gates $side]} {
    continue
  }
  foreach gate [tap_gates $net] {
    set gate_pins [register_pins [tap_registers [[$gate findITerm GCLK] getNet]]]
    if {[llength $gate_pins] == 0} {
      continue
    }
    set clock_pin [get_pins "[$gate getName]/CLK"]
    lassign [$gate getLocation] gate_x gate_y
    set location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
    set shortfall [shortfall $gate_pins]
    set step 0.0
    while {$shortfall > max(0.5 * $step, 0.02) && $gate_delays < 600} {
      set name clk_gate_delay_$gate_delays
      insert_buffer -load_pins $clock_pin -buffer_cell sg13g2_buf_2 -buffer_name $name -net_name $name -location $location
      incr gate_delays
      estimate_parasitics -placement
      set later [shortfall $gate_pins]
      set step [expr {$shortfall - $later}]
      set shortfall $later
    }
  }
}
puts "clk gate delay cells: $gate_delays"
keep_off_quadrants
ease_bottom_edge
detailed_placement

# repairs leave the trunk, the taps and their delays as they are
set_dont_touch [concat $trunk_cells [lmap cell [get_cells -quiet {clk_delay_* clk_gate_delay_*}] {get_name $cell}]]
