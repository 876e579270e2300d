# Clock insertion delay, skew and slew of a routed layout (CLOCK_DB) in one mode (CLOCK_MODE)
# The specification allows 380 ps of insertion delay and 60 ps of skew on both clocks, at
# every corner and in every mode. A sink's latency is the middle of its early and late
# arrival, which takes the derates out; skew is the spread of those latencies over the
# clock's sinks (register and macro clock pins, not the clock gates).
set corner_processes {slow SS typical TT fast FF}
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(CLOCK_DB)

set insertion_limit 380.0
set skew_limit 60.0
set mode $::env(CLOCK_MODE)
set sdc_file [expr {$mode eq "shift" ? $::env(SDC_SHIFT_FILE) : $::env(SDC_FUNC_FILE)}]

# Parasitics of the routed wires, the same for every corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(BUILD_DIR)/clocks_$mode.spef
write_spef $spef
foreach corner [dict keys $corner_processes] {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Slew limit on clock paths, if the constraints set one
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
set slew_limit ""
if {[regexp {set_max_transition\s+([0-9.]+)\s+[^\n]*-clock_path} $sdc_text -> value]} {
  set slew_limit $value
}

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tree of one clock port: every pin on its nets, through buffers, inverters and clock gates
proc clock_tree {port} {
  set tree_pins {}
  set sinks {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      lappend tree_pins $iterm
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        lappend sinks $iterm
        continue
      }
      lappend tree_pins $output
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  list $tree_pins $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Early and late arrival of the clock's rising edge at a pin
proc rising_arrival {clock corner name} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $name]}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

proc worst_slew {corner name} {
  with_output_to_variable text {report_slews -scenes $corner -digits 3 [get_pins $name]}
  set worst 0.0
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

set failures 0
set lines {}
lappend lines [format "%-8s %-8s %6s %10s %10s %8s %10s %10s %10s  %s" clock corner sinks insertion earliest skew late_max tree_slew sink_slew result]
foreach clock {clk axi_clk} {
  lassign [clock_tree $clock] tree_pins sinks
  set sink_names {}
  foreach sink $sinks {
    dict set sink_names [pin_name $sink] 1
  }
  foreach corner [dict keys $corner_processes] {
    set latencies {}
    set late_max 0.0
    set untimed {}
    foreach sink $sinks {
      set arrival [rising_arrival $clock $corner [pin_name $sink]]
      if {$arrival eq ""} {
        lappend untimed [pin_name $sink]
        continue
      }
      lassign $arrival early late
      lappend latencies [expr {($early + $late) / 2}]
      set late_max [expr {max($late_max, $late)}]
    }

    # Slew at every pin of the tree, and at the sinks alone
    set slew_worst 0.0
    set slew_pin ""
    set sink_slew_worst 0.0
    set slew_over 0
    foreach iterm $tree_pins {
      set slew [worst_slew $corner [pin_name $iterm]]
      if {$slew > $slew_worst} {
        set slew_worst $slew
        set slew_pin [pin_name $iterm]
      }
      if {[dict exists $sink_names [pin_name $iterm]]} {
        set sink_slew_worst [expr {max($sink_slew_worst, $slew)}]
      }
      if {$slew_limit ne "" && $slew > $slew_limit} {
        incr slew_over
      }
    }

    set problems {}
    if {[llength $untimed]} {
      lappend problems "[llength $untimed] sinks without a clock arrival, such as [lindex $untimed 0]"
      set insertion 0.0
      set earliest 0.0
    }
    if {[llength $latencies]} {
      set insertion [tcl::mathfunc::max {*}$latencies]
      set earliest [tcl::mathfunc::min {*}$latencies]
    } else {
      lappend problems "no sinks"
      set insertion 0.0
      set earliest 0.0
    }
    set skew [expr {$insertion - $earliest}]
    if {$insertion > $insertion_limit} {
      lappend problems [format "insertion %.1f ps over %.0f" $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend problems [format "skew %.1f ps over %.0f" $skew $skew_limit]
    }
    if {$slew_over} {
      lappend problems "$slew_over tree pins over the slew limit of $slew_limit ps"
    }
    set result [expr {[llength $problems] ? "FAIL [join $problems {; }]" : "PASS"}]
    if {[llength $problems]} {
      incr failures
    }
    lappend lines [format "%-8s %-8s %6d %10.1f %10.1f %8.1f %10.1f %10.1f %10.1f  %s" \
      $clock $corner [llength $sinks] $insertion $earliest $skew $late_max $slew_worst $sink_slew_worst $result]
    lappend lines "    worst tree slew at $slew_pin"
  }
}
if {$slew_limit eq ""} {
  lappend lines "The constraints set no slew limit on clock paths; slews are reported only."
}

set handle [open $::env(REPORT_DIR)/clocks_$mode.rpt w]
puts $handle "mode $mode, [file tail $::env(CLOCK_DB)]"
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts "Clock check in $mode: $failures failed"
if {$failures} {
  exit 1
}
