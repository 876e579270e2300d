# Options of laypnr beyond OpenROAD's, read by the layout scripts in flow/ through
# LAYOUT_HOOKS. Another tool with OpenROAD's command set runs the flow without this file.

# Clock tree
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The bound holds
# the tree's own skew with a reserve for routing, which leaves room in the 60 ps of the
# specification. Inverters stay out, so that the tree is buffers and clock gates alone.
set tree_options {-max_skew 35 -no_inverters}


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

proc report_tight_units {report} {
  report_failing_paths -format tsv -slack_max 50 -file $report.ends.tsv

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
}

# Failing endpoints as a table, before placement repair
proc write_failing_ends {file} {
  report_failing_paths -format tsv -file $file
}
