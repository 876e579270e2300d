source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
read_db $::env(BUILD_DIR)/13_1_clock_leaves.odb

# Parasitics of the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/14_recover_power_extracted.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/14_recover_power_extracted.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC_FILE)
set_propagated_clock [all_clocks]
write_summary 14_recover_power_before

proc threshold_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc leakage_mw {} {
  with_output_to_variable text { report_power -corner slow -digits 6 }
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> watts]} {
    error "no total line in the power report"
  }
  return [expr {1000.0 * $watts}]
}

# Worst setup slack at the slow corner on a cell's outputs and on the drivers of its inputs.
# A slower cell also loads its drivers with other input capacitance, which can slow a path
# that never passes through the cell itself.
proc pin_slack {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return 1e9
  }
  set slack [get_property $pin slack_max]
  expr {[string is double -strict $slack] ? $slack : 1e9}
}

proc slack_around {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set worst [expr {min($worst, [pin_slack [$inst getName]/[[$iterm getMTerm] getName]])}]
    } elseif {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set worst [expr {min($worst, [pin_slack [[$driver getInst] getName]/[[$driver getMTerm] getName]])}]
        }
      }
    }
  }
  return $worst
}

proc threshold_of {inst} {
  lindex [regexp -inline {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]] 1
}

proc set_threshold {inst vt} {
  set name [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] "_ASAP7_75t_$vt"]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Clock network
# Buffers, inverters and gates reached from the clock ports through their clock inputs, and
# the flops and other cells that they clock. All keep their thresholds: the trees so that
# insertion and skew stay as built, the flops because another threshold changes the load of
# their clock pins on the tree's last level, which moved hold at the fast corner.
proc mark_clock_cells {net} {
  global clock_cell
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set is_gate [expr {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"}]
    if {[info exists clock_cell([$inst getName])]} {
      continue
    }
    set clock_cell([$inst getName]) 1
    if {!$is_gate && ![regexp {^(BUF|INV)} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        mark_clock_cells [$output getNet]
      }
    }
  }
}

set block [ord::get_db_block]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    mark_clock_cells [$block findNet [get_full_name $port]]
  }
}

# Leakage recovery
# At idle the standard cells' power at the slow corner is about half leakage, so cells with
# setup slack to spare move to a higher threshold. The twins of a cell have the same outline
# and pins, so the routed wires stay as they are. The setup slack at the slow corner never
# falls under the margin.
set margin 10.0
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|SL)$} $master] || [regexp {^(ICG|TAP|FILL|DECAP)} $master]} {
    continue
  }
  if {[info exists clock_cell([$inst getName])] || [$inst isDoNotTouch]} {
    continue
  }
  lappend candidates $inst
  set original([$inst getName]) [threshold_of $inst]
}
puts [format "Leakage recovery: %d candidates, %d clock cells and sinks kept, thresholds %s, leakage %.3f mW at SS" \
  [llength $candidates] [array size clock_cell] [threshold_counts] [leakage_mw]]
set start_time [clock seconds]
set hold_before [worst_slack -min -corner fast]

# Rounds by slack
# Every candidate above the round's slack moves to the regular threshold at once. Cells that
# then sit under the margin, on their own pins or on their drivers', go back. Where none does
# and the slack is still short, the half of the round that had the least slack goes back.
proc recover_round {threshold} {
  global candidates margin
  set swapped {}
  foreach inst $candidates {
    set previous [threshold_of $inst]
    if {$previous eq "R"} {
      continue
    }
    set slack [slack_around $inst]
    if {$slack > $threshold && [set_threshold $inst R]} {
      lappend swapped [list $inst $previous $slack]
    }
  }
  set swapped [lsort -real -decreasing -index 2 $swapped]
  set returned 0
  while {[llength $swapped] > 0 && [worst_slack -max -corner slow] < $margin} {
    set still {}
    set back {}
    foreach entry $swapped {
      if {[slack_around [lindex $entry 0]] < $margin} {
        lappend back $entry
      } else {
        lappend still $entry
      }
    }
    if {[llength $back] == 0} {
      set half [expr {[llength $swapped] / 2}]
      set back [lrange $swapped $half end]
      set still [lrange $swapped 0 [expr {$half - 1}]]
    }
    foreach entry $back {
      lassign $entry inst previous
      set_threshold $inst $previous
    }
    set swapped $still
    incr returned [llength $back]
  }
  if {[worst_slack -max -corner slow] < $margin} {
    error "setup slack [worst_slack -max -corner slow] ps under the margin after the round went back"
  }
  puts [format "Leakage recovery above %s ps to R: %d cells, %d returned, WNS %.1f ps, leakage %.3f mW, %d s" \
    $threshold [llength $swapped] $returned [worst_slack -max -corner slow] [leakage_mw] \
    [expr {[clock seconds] - $::start_time}]]
}

foreach threshold {200 120 80 50} {
  recover_round $threshold
}

# Cell by cell
# Below 50 ps a path's slack is shared by the cells on it, so a round moves too many of them
# at once. The rest go one at a time, the leakiest first: to the regular threshold where the
# slack allows, else from SLVT to LVT, and back where neither keeps the margin.
set corner [sta::find_corner slow]
set remaining {}
foreach inst $candidates {
  if {[threshold_of $inst] ne "R" && [slack_around $inst] > $margin} {
    set leakage [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 2]
    lappend remaining [list $inst $leakage]
  }
}
set moved {R 0 L 0}
foreach entry [lsort -real -decreasing -index 1 $remaining] {
  set inst [lindex $entry 0]
  set previous [threshold_of $inst]
  foreach target [expr {$previous eq "SL" ? {R L} : {R}}] {
    set_threshold $inst $target
    if {[worst_slack -max -corner slow] >= $margin} {
      dict incr moved $target
      break
    }
    set_threshold $inst $previous
  }
}
puts [format "Leakage recovery cell by cell: %d tried, %d to R, %d to L, WNS %.1f ps, leakage %.3f mW, %d s" \
  [llength $remaining] [dict get $moved R] [dict get $moved L] [worst_slack -max -corner slow] [leakage_mw] \
  [expr {[clock seconds] - $start_time}]]

# Hold at the fast corner
# A higher threshold also changes a cell's input capacitance, and so the delay of the cell
# that drives it. A flop whose QN drove a moved cell launched earlier into a scan input, so
# every moved cell on the nets of a hold path that now ends under the starting slack goes back.
set returned 0
while {[worst_slack -min -corner fast] < $hold_before - 0.001} {
  set back 0
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max [expr {$hold_before - 0.001}] \
                  -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_property $point pin]]] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[info exists original($name)] && [threshold_of [$block findInst $name]] ne $original($name)} {
          set_threshold [$block findInst $name] $original($name)
          incr back
        }
      }
    }
  }
  if {$back == 0} {
    error [format "hold slack at the fast corner fell from %.2f to %.2f ps, with no moved cell on its paths" \
      $hold_before [worst_slack -min -corner fast]]
  }
  incr returned $back
}
if {[worst_slack -max -corner slow] < $margin} {
  error "setup slack [worst_slack -max -corner slow] ps under the margin after the hold step"
}
puts [format "Leakage recovery: %d cells back for hold, hold %.2f ps at FF, WNS %.1f ps at SS, %d s" \
  $returned [worst_slack -min -corner fast] [worst_slack -max -corner slow] [expr {[clock seconds] - $start_time}]]

# Slew and load limits
# A cell on a net with no timing, such as the scan enable tree's, has no slack to hold it, and
# a higher threshold slows its output: one such inverter, moved to the regular threshold, left
# 18 scan_en pins over the slew limit on the routed wires. With the test ports out of case
# analysis, as in the final timing, every moved cell that drives a pin over its limit, or
# drives the input of that pin's driver, goes back. Violations that no moved cell causes stay
# and are counted in the summary.
set test_ports [get_ports {scan_en test_mode scan_in[*]}]
proc limit_violators {} {
  with_output_to_variable text {report_check_types -violators -max_slew -max_capacitance -digits 1}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc net_driver {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return [sta::sta_to_db_inst [get_cells -of_objects $other]]
    }
  }
  return ""
}

proc moved_driver {pin_name} {
  global original
  set driver [net_driver [get_pins $pin_name]]
  if {$driver eq ""} {
    return ""
  }
  set suspects [list $driver]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set upstream [net_driver [get_pins [$driver getName]/[[$iterm getMTerm] getName]]]
      if {$upstream ne ""} {
        lappend suspects $upstream
      }
    }
  }
  foreach inst $suspects {
    set name [$inst getName]
    if {[info exists original($name)] && [threshold_of $inst] ne $original($name)} {
      return $inst
    }
  }
  return ""
}

unset_case_analysis $test_ports
set limits_returned 0
while 1 {
  set violators [limit_violators]
  set back {}
  foreach pin_name $violators {
    set inst [moved_driver $pin_name]
    if {$inst ne "" && [lsearch -exact $back $inst] < 0} {
      lappend back $inst
    }
  }
  if {[llength $back] == 0} {
    break
  }
  foreach inst $back {
    set_threshold $inst $original([$inst getName])
  }
  incr limits_returned [llength $back]
}
set limit_violations [llength $violators]
set_case_analysis 0 $test_ports
if {[worst_slack -max -corner slow] < $margin} {
  error "setup slack [worst_slack -max -corner slow] ps under the margin after the limits step"
}
if {[worst_slack -min -corner fast] < $hold_before - 0.001} {
  error [format "hold slack at the fast corner fell from %.2f to %.2f ps after the limits step" \
    $hold_before [worst_slack -min -corner fast]]
}
puts [format "Leakage recovery: %d cells back for slew and load limits, %d pins still over, %d s" \
  $limits_returned $limit_violations [expr {[clock seconds] - $start_time}]]
puts "Thresholds after: [threshold_counts]"

report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/recover_power_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/recover_power_hold.rpt
write_summary 14_recover_power
set handle [open $::env(REPORT_DIR)/14_recover_power.summary.rpt a]
puts $handle "limit_violations $limit_violations"
close $handle

write_db $::env(BUILD_DIR)/14_recover_power.odb
write_def $::env(BUILD_DIR)/14_recover_power.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::env(BUILD_DIR)/14_recover_power.v
