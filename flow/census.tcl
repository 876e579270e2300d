# Census of the hold buffers and of the inverters after QN on a layout (CENSUS_DB)
# Hold repair names each buffer it inserts hold<N>, so the buffers are found by that name.
# Scan inputs are timed at the fast corner in shift, as the shift hold repair times them:
# once with the buffers, and once more on the same layout with every buffer in front of a
# scan input taken out.
set corner_processes {fast FF}
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(CENSUS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_margin 10.0

proc is_hold_buffer {inst} {
  expr {[regexp {^hold\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# Pins and ports that a net reaches through hold buffers
proc reached_through_hold {net} {
  set reached {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold_buffer $inst]} {
      set next [[output_of $inst] getNet]
      if {$next ne "NULL"} {
        lappend reached {*}[reached_through_hold $next]
      }
    } else {
      lappend reached $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend reached $bterm
    }
  }
  return $reached
}

proc endpoint_class {term} {
  if {[string match *dbBTerm* $term]} {
    return output_port
  }
  set master [[$term getInst] getMaster]
  set pin [[$term getMTerm] getName]
  if {[$master isBlock]} {
    return macro_input
  }
  if {[string match SDFH* [$master getName]]} {
    switch $pin {
      SI { return scan_input }
      D { return flop_data }
    }
  }
  return other
}

# Hold buffers by endpoint class
# A buffer counts for the class of the pins that its string of hold buffers ends on. A
# string that ends on pins of several classes counts under the first of them in this order.
set class_order {scan_input flop_data macro_input output_port other}
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    lappend hold_buffers $inst
  }
}
set by_class {}
set other_kinds {}
set mixed 0
foreach class $class_order {
  dict set by_class $class 0
}
foreach inst $hold_buffers {
  set classes [lsort -unique [lmap term [reached_through_hold [[output_of $inst] getNet]] {endpoint_class $term}]]
  if {[llength $classes] > 1} {
    incr mixed
  }
  foreach class $class_order {
    if {$class in $classes} {
      dict incr by_class $class
      break
    }
  }
  if {$classes eq "other"} {
    foreach term [reached_through_hold [[output_of $inst] getNet]] {
      regsub {x[0-9p]+.*$} [[[$term getInst] getMaster] getName] {} kind
      dict incr other_kinds "$kind/[[$term getMTerm] getName]"
      break
    }
  }
}

# Scan hops
# Each scan input behind hold buffers, with the buffers in front of it
proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set hops {}
set scan_buffers {}
foreach inst $hold_buffers {
  set terms [reached_through_hold [[output_of $inst] getNet]]
  set classes [lsort -unique [lmap term $terms {endpoint_class $term}]]
  if {$classes ne "scan_input"} continue
  lappend scan_buffers $inst
  foreach term $terms {
    if {[endpoint_class $term] ne "scan_input"} continue
    set name "[[$term getInst] getName]/SI"
    dict lappend hops $name $inst
  }
}

# Hold timing of each such scan input at the fast corner: slack, clock arrivals, hop length
proc hop_timing {si_name} {
  set path [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $si_name]] 0]
  if {$path eq ""} {
    return {}
  }
  set start [$path startpoint]
  set launch 0.0
  set start_name [get_full_name $start]
  if {[string first / $start_name] >= 0} {
    set launch [get_property [get_pins [regsub {/[^/]*$} $start_name /CLK]] arrival_min_rise]
  }
  set capture [expr {[$path target_clk_arrival] * 1e12}]
  set crpr [expr {[$path crpr] * 1e12}]
  list slack [expr {[$path slack] * 1e12}] launch $launch capture $capture crpr $crpr \
    start $start_name
}

set records {}
set across_leaves 0
dict for {si_name buffers} $hops {
  set timing [hop_timing $si_name]
  if {![llength $timing]} {
    puts "Census: no hold path to $si_name"
    continue
  }
  set flop [$block findInst [string range $si_name 0 end-3]]
  set start_name [dict get $timing start]
  set head 0
  set length 0.0
  if {[string first / $start_name] < 0} {
    set head 1
  } else {
    set launcher [$block findInst [regsub {/[^/]*$} $start_name {}]]
    lassign [centre $launcher] x0 y0
    lassign [centre $flop] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {[[$launcher findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      incr across_leaves
    }
  }
  dict set records $si_name [dict merge $timing [list buffers [llength [lsort -unique $buffers]] head $head length $length]]
}

# The same scan inputs without their hold buffers
set removable [lsort -unique $scan_buffers]
puts "Census: removing [llength $removable] hold buffers in front of scan inputs"
if {[llength $removable]} {
  remove_buffers [get_cells [lmap inst $removable {$inst getName}]]
}
estimate_parasitics -placement
dict for {si_name record} $records {
  set timing [hop_timing $si_name]
  dict set records $si_name bare [dict get $timing slack]
  dict set records $si_name bare_launch [dict get $timing launch]
  dict set records $si_name bare_capture [dict get $timing capture]
  dict set records $si_name bare_crpr [dict get $timing crpr]
}

# Causes
# The skew of a hop is the capture clock arrival less the launch clock arrival, less the
# common-path credit. A hop that misses without its buffers misses by skew when it would
# meet with no skew, and by its data path (clock to QN, wire and hold time against the
# uncertainty) otherwise. A hop that meets but within the margin misses only the margin.
set causes {skew data_path margin_only above_margin chain_head}
set cause_hops {}
set cause_buffers {}
set cause_length {}
set cause_skew {}
set cause_unskewed {}
foreach cause $causes {
  dict set cause_hops $cause 0
  dict set cause_buffers $cause 0
  dict set cause_length $cause {}
  dict set cause_skew $cause {}
  dict set cause_unskewed $cause 0
}
set handle [open $::env(REPORT_DIR)/census_hops.tsv w]
puts $handle [join {endpoint start buffers slack_ps bare_slack_ps launch_ps capture_ps crpr_ps skew_ps length_um cause} "\t"]
dict for {si_name record} $records {
  set bare [dict get $record bare]
  set skew [expr {[dict get $record bare_capture] - [dict get $record bare_launch] + [dict get $record bare_crpr]}]
  if {[dict get $record head]} {
    set cause chain_head
  } elseif {$bare < 0 && $bare + $skew >= 0} {
    set cause skew
  } elseif {$bare < 0} {
    set cause data_path
  } elseif {$bare < $hold_margin} {
    set cause margin_only
  } else {
    set cause above_margin
  }
  dict incr cause_hops $cause
  dict incr cause_buffers $cause [dict get $record buffers]
  dict lappend cause_length $cause [dict get $record length]
  dict lappend cause_skew $cause $skew
  if {$bare + $skew >= $hold_margin} {
    dict incr cause_unskewed $cause
  }
  puts $handle [join [list $si_name [dict get $record start] [dict get $record buffers] \
    [format %.1f [dict get $record slack]] [format %.1f $bare] \
    [format %.1f [dict get $record bare_launch]] [format %.1f [dict get $record bare_capture]] \
    [format %.1f [dict get $record bare_crpr]] [format %.1f $skew] [format %.1f [dict get $record length]] $cause] "\t"]
}
close $handle

proc median {values} {
  if {![llength $values]} {
    return 0.0
  }
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Inverters after QN
# An inverter whose input net is driven by a flop's QN, by what it drives (through buffers).
# It would go if the register kept its inverted value, which needs every functional reader of
# that QN to be an inverter; the next flop's scan input and hold buffers in front of it do
# not count, since the chain shifts the inverted bit as well.
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[output_of $inst] getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[loads_through_buffers $next]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc drive_class {inst} {
  set classes {}
  foreach load [loads_through_buffers [[output_of $inst] getNet]] {
    if {[string match *dbBTerm* $load]} {
      dict set classes output_port 1
      continue
    }
    set master [[$load getInst] getMaster]
    if {[$master isBlock]} {
      dict set classes macro_pin 1
    } elseif {[string match SDFH* [$master getName]] && [[$load getMTerm] getName] eq "D"} {
      dict set classes flop_data 1
    } else {
      dict set classes logic 1
    }
  }
  foreach class {output_port macro_pin logic flop_data} {
    if {[dict exists $classes $class]} {
      return $class
    }
  }
  return none
}

set inverter_class {}
foreach class {flop_data logic macro_pin output_port none} {
  dict set inverter_class $class 0
}
set inverters 0
set removable_inverters 0
set flops_inverted_only 0
set flops_with_inverters 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set qn [[$inst findITerm QN] getNet]
  if {$qn eq "NULL"} continue
  set direct 0
  foreach load [loads_through_buffers $qn] {
    if {[string match *dbBTerm* $load]} {
      incr direct
      continue
    }
    set load_inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {[string match INV* [[$load_inst getMaster] getName]]} {
      continue
    }
    if {!($pin eq "SI" && [string match SDFH* [[$load_inst getMaster] getName]])} {
      incr direct
    }
  }
  # Inverters straight on the QN net only, as the census counts them
  set on_net {}
  foreach iterm [$qn getITerms] {
    set load_inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match INV* [[$load_inst getMaster] getName]]} {
      lappend on_net $load_inst
    }
  }
  if {![llength $on_net]} continue
  incr flops_with_inverters
  incr inverters [llength $on_net]
  foreach inverter $on_net {
    dict incr inverter_class [drive_class $inverter]
  }
  if {$direct == 0} {
    incr flops_inverted_only
    incr removable_inverters [llength $on_net]
  }
}

# Report
set handle [open $::env(REPORT_DIR)/census.rpt w]
puts $handle "layout $::env(CENSUS_DB)"
puts $handle "hold_buffers [llength $hold_buffers]"
foreach class $class_order {
  puts $handle "hold_buffers_$class [dict get $by_class $class]"
}
puts $handle "hold_buffers_mixed_ends $mixed"
foreach {kind count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $other_kinds] 0 11] {
  puts $handle "hold_buffers_other_at $kind $count"
}
puts $handle "scan_inputs_with_hold_buffers [dict size $records]"
puts $handle "scan_hops_across_clock_leaves $across_leaves"
puts $handle [format "%-14s %6s %8s %10s %14s %16s" cause hops buffers median_um median_skew_ps meet_unskewed]
foreach cause $causes {
  puts $handle [format "%-14s %6d %8d %10.1f %14.1f %16d" $cause [dict get $cause_hops $cause] \
    [dict get $cause_buffers $cause] [median [dict get $cause_length $cause]] [median [dict get $cause_skew $cause]] \
    [dict get $cause_unskewed $cause]]
}
puts $handle "inverters_after_qn $inverters"
foreach class {flop_data logic macro_pin output_port none} {
  puts $handle "inverters_after_qn_driving_$class [dict get $inverter_class $class]"
}
puts $handle "flops_with_inverters_after_qn $flops_with_inverters"
puts $handle "flops_read_only_through_inverters $flops_inverted_only"
puts $handle "inverters_removable $removable_inverters"
close $handle

set handle [open $::env(REPORT_DIR)/census.rpt]
puts [read $handle]
close $handle
