source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/8_detail_place.odb

# Timing of the placed design at the slow corner, in one mode, before the clock tree
set mode $::env(TIMING_MODE)
read_sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT_FILE) : $::env(SDC_FUNC_FILE)}]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT_DIR)/placed_timing_$mode
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.rpt
check_setup -verbose > $report.check_setup.rpt
report_failing_paths -format tsv -slack_max 50 -file $report.ends.tsv

set handle [open $report.summary.rpt w]
puts $handle "mode $mode"
puts $handle "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $handle "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $handle "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $handle "hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $handle

# Tight paths by unit
# One line for each pair of launching and capturing unit (two levels of the hierarchy, bit
# and instance indexes folded), over the registers with less than 50 ps of slack, which the
# clock tree and routing can still take: their count, the worst slack and the sum of what
# misses.
proc unit_of {name} {
  set parts [split [regsub -all {\[\d+\]} $name {[*]}] .]
  if {[llength $parts] == 1} {
    return "port $name"
  }
  join [lrange $parts 0 1] .
}

set handle [open $report.ends.tsv]
set header [split [gets $handle] "\t"]
set units {}
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  set row {}
  foreach key $header value $fields {
    dict set row $key $value
  }
  set key "[unit_of [dict get $row start_register]] -> [unit_of [dict get $row register]]"
  if {![dict exists $units $key]} {
    dict set units $key [list 0 1e9 0.0 [dict get $row start] [dict get $row end]]
  }
  lassign [dict get $units $key] count worst total start end
  set slack [dict get $row slack]
  if {$slack < $worst} {
    set start [dict get $row start]
    set end [dict get $row end]
  }
  set missing [expr {min(0.0, [dict get $row total_slack])}]
  dict set units $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $missing}] $start $end]
}
close $handle

set ranked [lmap {key value} $units {list $key {*}$value}]
set handle [open $report.units.rpt w]
puts $handle [format "%-8s %9s %11s  %s" registers worst_ps missing_ps "launching unit -> capturing unit (worst path)"]
foreach entry [lsort -real -index 2 $ranked] {
  lassign $entry key count worst total start end
  puts $handle [format "%-8d %9.1f %11.1f  %s" $count $worst $total $key]
  puts $handle [format "%-31s %s -> %s" "" $start $end]
}
close $handle
