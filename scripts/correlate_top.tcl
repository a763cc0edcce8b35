set mode $::env(CORRELATE_MODE)
set check $::env(CORRELATE_CHECK)
set signoff_folder $::env(CORRELATE_SIGNOFF)
set output $::env(CORRELATE_OUTPUT)
set count 20
set tolerance 0.05

proc fail {reason} {
  puts "CORRELATION $::mode $::check FAIL: $reason"
  exit 1
}

if {$mode ni {func shift}} {
  fail "unknown mode '$mode'"
}
if {$check ni {setup hold}} {
  fail "unknown check '$check'"
}
array set side {setup max hold min}
array set check_corner {setup slow hold fast}
set corner_name $check_corner($check)
if {![file readable $::env(FLOW_RESULTS)/11_eco.odb]} {
  fail "no routed database $::env(FLOW_RESULTS)/11_eco.odb"
}

source $::env(FLOW_ROOT)/flow/common.tcl

# Sign-off's worst checks, late at the slow corner or early at the fast one, one line an endpoint
# with the startpoint of its worst path. Late checks take in recovery and output setup.
set table $signoff_folder/$mode/$cell_corner($corner_name)/sta.tsv
if {![file readable $table]} {
  fail "no sign-off report $table"
}
set worst {}
set input [open $table]
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  if {[lrange $fields 0 1] ne [list slack $side($check)]} {
    continue
  }
  lassign $fields - - kind - slack endpoint startpoint
  if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
    dict set worst $endpoint [list $slack $startpoint $kind]
  }
}
close $input
if {[dict size $worst] < $count} {
  fail "$table holds [dict size $worst] $check endpoints, fewer than $count"
}
set rows {}
dict for {endpoint item} $worst {
  lappend rows [list $endpoint {*}$item]
}
set rows [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]]

# the routed top as the flow's final stage loads it
set ::clock_tree_built 1
load_stage 11_eco {slow fast}

proc design_object {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set object [get_pins -quiet $pattern]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $pattern]
  }
  return $object
}

# a port starts its paths, any other startpoint is passed on the way from its clock pin
proc flow_slack {endpoint startpoint} {
  global side check corner_name
  set to [design_object $endpoint]
  set from [design_object $startpoint]
  if {[llength $to] == 0 || [llength $from] == 0} {
    fail "sign-off's path $startpoint -> $endpoint has no match in the routed database"
  }
  set way [expr {[get_ports -quiet [get_full_name $from]] ne "" ? "-from" : "-through"}]
  set paths [find_timing_paths $way $from -to $to -path_delay $side($check) -corner $corner_name \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no flow path $startpoint -> $endpoint"
  }
  return [get_property [lindex $paths 0] slack]
}

proc slacks {} {
  global rows
  return [lmap row $rows { flow_slack [lindex $row 0] [lindex $row 2] }]
}

# Nominal extraction with the platform's wire values, as the quadrant and every hand-off view
# are timed, then the level's own extraction of its routed wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/nominal.spef
read_spef $results/nominal.spef
set nominal [slacks]
extract_wires
set model [slacks]

set report [open $output w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}
say "recife_eoc $mode $check, $corner_name corner: flow slack against sign-off's on its $count worst endpoints (ns)"
say [format "%3s %-64s %-8s %8s %8s %7s %8s %7s" # endpoint check sign-off nominal diff model diff]
set nominal_differences {}
set model_differences {}
foreach row $rows first $nominal second $model {
  lassign $row endpoint signoff startpoint kind
  lappend nominal_differences [expr {$first - $signoff}]
  lappend model_differences [expr {$second - $signoff}]
  say [format "%3d %-64s %-8s %8.3f %8.3f %+7.3f %8.3f %+7.3f" [incr rank] $endpoint [lindex $kind 0] $signoff \
    $first [lindex $nominal_differences end] $second [lindex $model_differences end]]
}
proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "max %+.3f, mean %+.3f, min %+.3f ns" [tcl::mathfunc::max {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values]]
}
say "nominal extraction against sign-off: [summary $nominal_differences]"
say "level's extraction against sign-off: [summary $model_differences]"
say "startpoints"
foreach row $rows {
  say [format "%3d %s" [incr index] [lindex $row 2]]
}
close $report

# the flow may read below sign-off, never more than the tolerance above it
set above [tcl::mathfunc::max {*}$model_differences]
set verdict [expr {$above <= $tolerance ? "PASS" : "FAIL"}]
puts [format "CORRELATION %s %s %s: flow %s, %+.3f ns at most above sign-off, limit %+.2f ns" $mode $check $verdict \
  [summary $model_differences] $above $tolerance]
exit [expr {$verdict ne "PASS"}]
