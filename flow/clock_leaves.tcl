source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
read_db $::env(BUILD_DIR)/13_detail_route.odb

# Parasitics of the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(BUILD_DIR)/13_1_clock_leaves_extracted.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Both modes in one session
# The functional mode is timed at SS and FF, scan shift at FF for hold alone. Each mode
# reads its constraints with its own scenes in place, so that its port budgets count from
# its own clock arrivals.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_FUNC_FILE)
set_propagated_clock [all_clocks]
read_spef -name routed $spef
set_mode shift
define_scene fast_shift -mode shift -liberty [concat [lmap lib [get_libs *_FF_*] {get_name $lib}] $macro_names] -spef routed
read_sdc -mode shift $::env(SDC_SHIFT_FILE)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
write_summary 13_1_clock_leaves_before

set block [ord::get_db_block]

proc is_tree_cell {inst iterm} {
  set master [[$inst getMaster] getName]
  expr {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Clock trees
# The walk goes from each clock port through buffers and clock gates. A leaf is a buffer
# below a clock gate whose loads are all sinks, and a trunk buffer any other buffer below a
# gate. Every sink keeps its clock, its leaf and the trunk buffers above it.
proc walk_clock {net clock gated leaf above} {
  global sink_clock sink_leaf leaf_sinks sink_trunks trunk_sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell $inst $iterm]} {
      set output [output_of $inst]
      if {$output eq ""} {
        continue
      }
      set is_gate [string match ICG* [[$inst getMaster] getName]]
      set is_leaf [expr {$gated && !$is_gate}]
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [is_tree_cell [$load getInst] $load]} {
          set is_leaf 0
        }
      }
      set below $above
      if {$gated && !$is_gate && !$is_leaf} {
        lappend below [$inst getName]
      }
      walk_clock [$output getNet] $clock [expr {$gated || $is_gate}] [expr {$is_leaf ? [$inst getName] : ""}] $below
    } else {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set sink_clock($pin) $clock
      if {$leaf ne ""} {
        set sink_leaf([string map {\\ ""} [$inst getName]]) $leaf
        lappend leaf_sinks($leaf) $pin
      }
      foreach trunk $above {
        lappend trunk_sinks($trunk) $pin
      }
      set sink_trunks([string map {\\ ""} [$inst getName]]) $above
    }
  }
}

foreach clock {clk axi_clk} {
  walk_clock [$block findNet $clock] $clock 0 "" {}
}

# Latency of a sink, the middle of its early and late rising arrival, as the clock check counts it
proc latency {scene pin clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin in $scene"
  }
  expr {($early + $late) / 2}
}

proc measure_sinks {pins} {
  global sink_clock sink_latency
  foreach pin $pins {
    foreach scene {slow fast} {
      set sink_latency($scene,$pin) [latency $scene $pin $sink_clock($pin)]
    }
  }
}

# Insertion and skew of each clock at both corners, as {clock scene insertion skew latest_pin}
proc clock_spread {} {
  global sink_clock sink_latency
  set spread {}
  foreach clock {clk axi_clk} {
    foreach scene {slow fast} {
      set latest -1e9
      set earliest 1e9
      set latest_pin ""
      foreach pin [array names sink_clock] {
        if {$sink_clock($pin) ne $clock} {
          continue
        }
        set value $sink_latency($scene,$pin)
        if {$value > $latest} {
          set latest $value
          set latest_pin $pin
        }
        set earliest [expr {min($earliest, $value)}]
      }
      lappend spread [list $clock $scene $latest [expr {$latest - $earliest}] $latest_pin]
    }
  }
  return $spread
}

proc format_spread {spread} {
  join [lmap entry $spread {format "%s %s %.1f/%.1f" {*}[lrange $entry 0 3]}] ", "
}

# Bounds
# Setup keeps the recovery's 10 ps margin at SS. Hold at FF keeps its starting slack in each
# mode, which the repair stages left at or above their own margins. Insertion and skew keep
# 10 ps under the specification's 380 and 60 ps at both corners, for the typical corner that
# this step does not load and for sign-off's own extraction.
# No stage after the shift hold repair mends shift hold, so its floor is never below zero, and
# the stage stops where routing has already taken it negative rather than pass that layout on.
set setup_margin 10.0
set insertion_bound 370.0
set skew_bound 50.0
set hold_floor(fast) [expr {[worst_slack -min -scene fast] - 0.001}]
set hold_floor(fast_shift) [expr {max([worst_slack -min -scene fast_shift] - 0.001, 0.0)}]
if {[worst_slack -max -scene slow] < $setup_margin} {
  error "setup slack [worst_slack -max -scene slow] ps at SS starts under the margin"
}
if {[worst_slack -min -scene fast_shift] < 0.0} {
  error [format "shift hold slack %.2f ps at FF starts negative" [worst_slack -min -scene fast_shift]]
}

measure_sinks [array names sink_clock]
set spread_before [clock_spread]
foreach entry $spread_before {
  lassign $entry clock scene insertion skew
  if {$insertion > $insertion_bound || $skew > $skew_bound} {
    error [format "%s at %s starts at %.1f ps insertion and %.1f ps skew, over the bounds" $clock $scene $insertion $skew]
  }
}
puts "Clock leaves: [array size leaf_sinks] leaf buffers in the gated trees, insertion/skew [format_spread $spread_before]"
puts [format "Clock leaves: setup %.2f ps at SS, hold %.2f ps at FF in func and %.2f ps in shift" \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene fast_shift]]

proc set_threshold {inst vt} {
  set name [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] "_ASAP7_75t_$vt"]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

proc within_spread {} {
  global insertion_bound skew_bound
  foreach entry [clock_spread] {
    lassign $entry clock scene insertion skew
    if {$insertion > $insertion_bound || $skew > $skew_bound} {
      return 0
    }
  }
  return 1
}

# One leaf at a time
# The leakiest SLVT leaves go first. A move stays only if setup at SS, hold at FF in both
# modes, and insertion and skew of both clocks at both corners stay within their bounds.
set corner [sta::find_corner slow]
set candidates {}
foreach leaf [array names leaf_sinks] {
  set inst [$block findInst $leaf]
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    set leakage [lindex [sta::instance_power [sta::find_instance $leaf] $corner] 2]
    lappend candidates [list $leaf $leakage]
  }
}
set candidates [lsort -real -decreasing -index 1 [lsort -index 0 $candidates]]
set start_time [clock seconds]
set moved {}
set refused {setup 0 hold 0 shift_hold 0 clocks 0 twin 0}
foreach entry $candidates {
  set leaf [lindex $entry 0]
  set inst [$block findInst $leaf]
  if {![set_threshold $inst L]} {
    dict incr refused twin
    continue
  }
  measure_sinks $leaf_sinks($leaf)
  if {[worst_slack -max -scene slow] < $setup_margin} {
    set reason setup
  } elseif {[worst_slack -min -scene fast] < $hold_floor(fast)} {
    set reason hold
  } elseif {[worst_slack -min -scene fast_shift] < $hold_floor(fast_shift)} {
    set reason shift_hold
  } elseif {![within_spread]} {
    set reason clocks
  } else {
    lappend moved $leaf
    continue
  }
  dict incr refused $reason
  set_threshold $inst SL
  measure_sinks $leaf_sinks($leaf)
}
puts [format "Clock leaves one at a time: %d tried, %d moved to LVT, refused by setup %d, hold %d, shift hold %d, clocks %d, no LVT twin %d, %d s" \
  [llength $candidates] [llength $moved] {*}[dict values $refused] [expr {[clock seconds] - $start_time}]]

# Trunk buffers one at a time
# The buffers between a gate and its leaves come from the tree builder at SLVT too, and at SS an
# SLVT buffer takes about 1.4 times the internal energy of its LVT twin for each edge, which at
# full load is most of the clock power below the gates. They follow the leaves, those with the
# most internal power first, under the same bounds. A move shifts the sinks below it by about
# the same amount, so their latencies move by the change at one of them; the full timing below
# measures every sink again.
proc shift_sinks {pins probe} {
  global sink_clock sink_latency
  foreach scene {slow fast} {
    set delta [expr {[latency $scene $probe $sink_clock($probe)] - $sink_latency($scene,$probe)}]
    foreach pin $pins {
      set sink_latency($scene,$pin) [expr {$sink_latency($scene,$pin) + $delta}]
    }
  }
}

set trunk_candidates {}
foreach trunk [array names trunk_sinks] {
  set inst [$block findInst $trunk]
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    set internal [lindex [sta::instance_power [sta::find_instance $trunk] $corner] 0]
    lappend trunk_candidates [list $trunk $internal]
  }
}
set trunk_candidates [lsort -real -decreasing -index 1 [lsort -index 0 $trunk_candidates]]
set trunk_start [clock seconds]
set trunks_moved {}
set trunk_refused {setup 0 hold 0 shift_hold 0 clocks 0 twin 0}
foreach entry $trunk_candidates {
  set trunk [lindex $entry 0]
  set inst [$block findInst $trunk]
  set pins $trunk_sinks($trunk)
  set probe [lindex $pins 0]
  if {![set_threshold $inst L]} {
    dict incr trunk_refused twin
    continue
  }
  shift_sinks $pins $probe
  if {[worst_slack -max -scene slow] < $setup_margin} {
    set reason setup
  } elseif {[worst_slack -min -scene fast] < $hold_floor(fast)} {
    set reason hold
  } elseif {[worst_slack -min -scene fast_shift] < $hold_floor(fast_shift)} {
    set reason shift_hold
  } elseif {![within_spread]} {
    set reason clocks
  } else {
    lappend moved $trunk
    lappend trunks_moved $trunk
    continue
  }
  dict incr trunk_refused $reason
  set_threshold $inst SL
  shift_sinks $pins $probe
}
puts [format "Clock trunks one at a time: %d tried, %d moved to LVT, refused by setup %d, hold %d, shift hold %d, clocks %d, no LVT twin %d, %d s" \
  [llength $trunk_candidates] [llength $trunks_moved] {*}[dict values $trunk_refused] [expr {[clock seconds] - $trunk_start}]]

# Full timing after the moves
# Incremental timing after each move can differ a little from a fresh one, and the trunk moves
# were measured at one sink each, so every delay is computed again and the moves above the
# failing paths' ends go back until all bounds hold.
# The timer names instances without the database's escapes; a port has no tree cells
proc tree_cells_of {pin} {
  global sink_leaf sink_trunks
  if {[catch {get_full_name [get_cells -of_objects $pin]} name]} {
    return {}
  }
  set cells {}
  if {[info exists sink_leaf($name)]} {
    lappend cells $sink_leaf($name)
  }
  if {[info exists sink_trunks($name)]} {
    lappend cells {*}$sink_trunks($name)
  }
  return $cells
}

proc send_back {cells} {
  global moved block leaf_sinks trunk_sinks
  set count 0
  foreach cell [lsort -unique $cells] {
    set at [lsearch -exact $moved $cell]
    if {$cell eq "" || $at < 0} {
      continue
    }
    set_threshold [$block findInst $cell] SL
    measure_sinks [expr {[info exists leaf_sinks($cell)] ? $leaf_sinks($cell) : $trunk_sinks($cell)}]
    set moved [lreplace $moved $at $at]
    incr count
  }
  return $count
}

# Moved leaves and trunk buffers above the given end of the paths under a slack, in one scene
proc cells_on_paths {delay scene slack end} {
  set cells {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $slack \
                  -group_path_count 1000 -endpoint_path_count 1] {
    lappend cells {*}[tree_cells_of [get_property $path $end]]
  }
  return $cells
}

set sent_back 0
for {set round 1} {$round <= 20} {incr round} {
  sta::delays_invalid
  measure_sinks [array names sink_clock]
  set back 0
  if {[worst_slack -max -scene slow] < $setup_margin} {
    # A later launch clock takes setup slack
    incr back [send_back [cells_on_paths max slow $setup_margin startpoint]]
  }
  foreach scene {fast fast_shift} {
    if {[worst_slack -min -scene $scene] < $hold_floor($scene)} {
      # A later capture clock takes hold slack
      incr back [send_back [cells_on_paths min $scene $hold_floor($scene) endpoint]]
    }
  }
  foreach entry [clock_spread] {
    lassign $entry clock scene insertion skew latest_pin
    if {$insertion > $insertion_bound || $skew > $skew_bound} {
      incr back [send_back [tree_cells_of [get_pins $latest_pin]]]
    }
  }
  puts [format "Clock leaves, full timing round %d: setup %.2f ps, hold %.2f ps func, %.2f ps shift, %d moves back" \
    $round [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene fast_shift] $back]
  if {$back == 0} {
    break
  }
  incr sent_back $back
}
set problems {}
if {[worst_slack -max -scene slow] < $setup_margin} {
  lappend problems [format "setup %.2f ps at SS under the %.0f ps margin" [worst_slack -max -scene slow] $setup_margin]
}
foreach scene {fast fast_shift} {
  if {[worst_slack -min -scene $scene] < $hold_floor($scene)} {
    lappend problems [format "hold %.2f ps in %s under its floor of %.2f ps" [worst_slack -min -scene $scene] $scene $hold_floor($scene)]
  }
}
if {![within_spread]} {
  lappend problems "insertion or skew over the bounds: [format_spread [clock_spread]]"
}
if {[llength $problems]} {
  error "clock leaves after full timing, with no moved cell above the failing paths: [join $problems {; }]"
}

set spread_after [clock_spread]
puts [format "Clock leaves and trunks: %d kept at LVT, %d sent back after full timing, %d s" \
  [llength $moved] $sent_back [expr {[clock seconds] - $start_time}]]
puts "Clock leaves: insertion/skew before [format_spread $spread_before]"
puts "Clock leaves: insertion/skew after  [format_spread $spread_after]"

set trunks_kept [llength [lmap cell $moved {expr {[info exists trunk_sinks($cell)] ? $cell : [continue]}}]]
set handle [open $::env(REPORT_DIR)/clock_leaves.rpt w]
puts $handle [format "leaves %d candidates %d kept %d sent_back %d" [array size leaf_sinks] \
  [llength $candidates] [expr {[llength $moved] - $trunks_kept}] $sent_back]
puts $handle [format "refused setup %d hold %d shift_hold %d clocks %d twin %d" {*}[dict values $refused]]
puts $handle [format "trunks %d candidates %d moved %d kept %d" [array size trunk_sinks] \
  [llength $trunk_candidates] [llength $trunks_moved] $trunks_kept]
puts $handle [format "trunks refused setup %d hold %d shift_hold %d clocks %d twin %d" {*}[dict values $trunk_refused]]
puts $handle [format "setup_slow_ps %.2f hold_fast_func_ps %.2f hold_fast_shift_ps %.2f" \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene fast_shift]]
foreach before $spread_before after $spread_after {
  puts $handle [format "%s %s insertion %.1f -> %.1f skew %.1f -> %.1f" {*}[lrange $before 0 1] \
    [lindex $before 2] [lindex $after 2] [lindex $before 3] [lindex $after 3]]
}
foreach leaf [lsort $moved] {
  puts $handle "moved $leaf"
}
close $handle

report_checks -scenes slow -path_delay max -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/clock_leaves_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/clock_leaves_hold.rpt
report_checks -scenes fast_shift -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/clock_leaves_shift_hold.rpt
write_summary 13_1_clock_leaves

write_db $::env(BUILD_DIR)/13_1_clock_leaves.odb
