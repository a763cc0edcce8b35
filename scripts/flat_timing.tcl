set corner $::env(CHECK_CORNER)
# func, or shift with the top's shift constraints; only func measures the clk skew
set mode func
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
}
if {$mode ni {func shift}} {
  error "unknown mode '$mode'"
}
set label [expr {$mode eq "func" ? $corner : "$mode $corner"}]
set output $::env(CHECK_OUTPUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set skew_limit 0.7
set_thread_count 4

# libraries and netlists
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner($corner).lib
read_verilog $::env(CHECK_QUADRANT_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
if {![link_design -no_black_boxes recife_eoc]} {
  error "the netlists use cells that no Liberty file has"
}
set quadrants [get_cells -filter "ref_name == eoc_quadrant" *]
if {[llength $quadrants] != 4} {
  error "expected 4 quadrant instances, found [llength $quadrants]"
}

# The top's functional constraints find the link FIFO SRAMs with -hierarchical, which in the flat
# design also matches the sixteen quadrant SRAMs, so the query is narrowed to the top's own level.
# The quadrant's read capture multicycle is then given again for each instance. The shift
# constraints of both levels have neither, and are read as they are.
set ::clock_tree_built 1
set input [open $::env(CHECK_SDC)]
set text [read $input]
close $input
if {$mode eq "func"} {
  set narrowed [string map {{get_cells -hierarchical -filter} {get_cells -filter}} $text]
  if {$narrowed eq $text} {
    error "the top constraints no longer query the SRAMs with -hierarchical; check the narrowing"
  }
} else {
  if {[string first "-hierarchical" $text] >= 0 || [string first "multicycle" $text] >= 0} {
    error "the top's shift constraints now hold a hierarchical query or a multicycle; give the flat design its own"
  }
  set narrowed $text
}
set flat_sdc [file dirname $output]/recife_eoc_flat_${mode}_$corner.sdc
set sdc [open $flat_sdc w]
puts -nonewline $sdc $narrowed
close $sdc
read_sdc $flat_sdc
foreach quadrant $quadrants {
  if {$mode ne "func"} {
    break
  }
  set name [get_full_name $quadrant]
  set srams [get_cells -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist" $name/*]
  set captures [get_cells "$name/*.u_collar.rdata\[*"]
  if {[llength $srams] != 4 || [llength $captures] != 128} {
    error "$name: expected 4 SRAMs and 128 read capture registers, found [llength $srams] and [llength $captures]"
  }
  set_multicycle_path -setup 2 -from $srams -to $captures
  set_multicycle_path -hold 1 -from $srams -to $captures
}
set_propagated_clock [all_clocks]

# parasitics of each level
read_spef $::env(CHECK_TOP_SPEF)
foreach quadrant $quadrants {
  read_spef -path [get_full_name $quadrant] $::env(CHECK_QUADRANT_SPEF)
}

# A quadrant read without its SPEF would leave some 40,000 drivers bare. The spare cells'
# outputs are open and have no wires (16 a group, 5,152 in the block), so they are counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation summary: $annotation"
}
set spare_outputs 0
set listed 0
set section 0
foreach line [split $annotation "\n"] {
  set pin [string trim $line]
  if {[string match "Found *" $pin]} {
    incr section
    continue
  }
  if {$pin eq "" || $section != 1} {
    continue
  }
  incr listed
  if {[regexp {(^|/)spare_g\d+_} $pin]} {
    incr spare_outputs
  }
}
if {$listed != $unannotated} {
  error "the annotation report lists $listed unannotated drivers and counts $unannotated"
}
set bare [expr {$unannotated - $spare_outputs}]
puts "parasitics: $bare drivers without parasitics, and $spare_outputs open spare cell outputs"
if {$bare > 100} {
  error "$bare drivers have no parasitics"
}

# The report is also appended to by report_checks, so it is opened for appending and each
# line is flushed at once; otherwise a line lands over the paths written before it.
close [open $output w]
set report [open $output a]
proc say {line} {
  global report
  puts $line
  puts $report $line
  flush $report
}
proc figure {command side} {
  with_output_to_variable text [list $command -$side -digits 3]
  if {![regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    error "no figure in '$text' of $command"
  }
  return $value
}

# whole design
set failed 0
foreach side {max min} check {setup hold} {
  set wns [figure report_wns $side]
  set tns [figure report_tns $side]
  set worst [figure report_worst_slack $side]
  say [format "%s %-5s WNS %8.3f ns  TNS %10.3f ns  worst slack %8.3f ns" $label $check $wns $tns $worst]
  set summary($check) [format "%s worst slack %.3f ns, TNS %.3f ns" $check $worst $tns]
  if {$worst < 0} {
    set failed 1
  }
}

say "$label drivers without parasitics: $unannotated"
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -format end -digits 3 >> $output
  report_checks -path_delay $side -format full_clock_expanded -digits 3 >> $output
}

# paths across the quadrant boundary
set outputs [get_pins -filter "direction == output" u_quadrant_*/*]
set inputs [get_pins -filter "direction == input" u_quadrant_*/*]
set inputs [lsearch -all -inline -not -glob [lmap pin $inputs { get_full_name $pin }] */clk]
foreach side {max min} check {setup hold} {
  foreach way {out in} through [list $outputs [get_pins $inputs]] {
    set paths [find_timing_paths -path_delay $side -through $through -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no $check path $way of the quadrants"
    }
    set path [lindex $paths 0]
    say [format "%s %-5s boundary %-3s worst slack %8.3f ns  from %s  to %s" $label $check $way \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
foreach side {max min} {
  report_checks -path_delay $side -through $outputs -group_path_count 5 -format end -digits 3 >> $output
  report_checks -path_delay $side -through [get_pins $inputs] -group_path_count 5 -format end -digits 3 >> $output
  report_checks -path_delay $side -through $outputs -format full_clock_expanded -digits 3 >> $output
  report_checks -path_delay $side -through [get_pins $inputs] -format full_clock_expanded -digits 3 >> $output
}

if {$mode eq "func"} {
  # Clock arrival at every rising-edge register on clk, top and quadrants, midway between early and
  # late so that the derates of the constraints do not widen it. Macros and clock gates are no sinks.
  set head "(clk ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no clk arrival at [get_full_name $pin]"
    }
    lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
  }
  set arrivals [lsort -real -index 1 $arrivals]
  lassign [lindex $arrivals 0] first_pin first_time
  lassign [lindex $arrivals end] last_pin last_time
  set spread [expr {$last_time - $first_time}]
  set counts {}
  foreach item $arrivals {
    set level [expr {[regexp {^(u_quadrant_[0-3])/} [lindex $item 0] -> name] ? $name : "top"}]
    dict incr counts $level
  }
  say [format "%s clk arrival %.3f .. %.3f ns over %d registers (%s)" $corner $first_time $last_time \
    [llength $arrivals] [join [lmap {key value} $counts { string cat "$key $value" }] ", "]]
  say "$corner clk earliest $first_pin, latest $last_pin"
  close $report
} else {
  close $report
}

set timing [expr {$failed ? "FAIL" : "PASS"}]
puts "FLAT TIMING $label $timing: $summary(setup), $summary(hold)"
if {$mode ne "func"} {
  exit $failed
}
set skew [expr {$spread <= $skew_limit ? "PASS" : "FAIL"}]
puts [format "CLK SKEW %s %s: %.3f ns across %d registers, limit %.1f ns" $corner $skew $spread [llength $arrivals] $skew_limit]
if {$failed || $spread > $skew_limit} {
  exit 1
}
