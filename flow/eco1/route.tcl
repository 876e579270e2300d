# ECO 1 routing and repair
# The detailed route keeps every sound wire of the start database and wires the nets that
# the edits touched. The whole block is then extracted and timed, and what fails is repaired
# with new buffers and new cells only: start cells are locked in place and left untouched.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(FLOW_DIR)/eco1/common.tcl
read_db $::env(BUILD_DIR)/15_eco1_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set start_names [read_start_cells]
set locked [lock_start_cells $start_names]

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC_FILE)
set_propagated_clock [all_clocks]

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $::env(REPORT_DIR)/eco1_route_drc.rpt \
  -verbose 1

# Worst paths through the new cells
# Read on the extracted wires before repair and again after it.
proc new_cell_paths {file} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match eco1_read_data_* [$inst getName]] || [string match eco1_read_response [$inst getName]] \
      || [string match eco1_write_response [$inst getName]]} {
      lappend pins [get_pins "[$inst getName]/Y"]
    }
  }
  set flops [get_cells -quiet {u_output.rescued_count* u_output.count_rescued*}]
  report_checks -corner slow -path_delay max -through $pins -group_path_count 5 -digits 1 > $file.setup.rpt
  report_checks -corner fast -path_delay min -through $pins -group_path_count 5 -digits 1 > $file.hold.rpt
  report_checks -corner slow -path_delay max -to $flops -group_path_count 5 -digits 1 >> $file.setup.rpt
  report_checks -corner fast -path_delay min -to $flops -group_path_count 5 -digits 1 >> $file.hold.rpt
}

proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/$name.spef
  read_spef $::env(BUILD_DIR)/$name.spef
}

extract_and_read 16_eco1_route_before
new_cell_paths $::env(REPORT_DIR)/eco1_new_paths_before
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/eco1_route_setup_before.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/eco1_route_hold_before.rpt
write_summary 16_eco1_route_before

# Repair on the extracted wires
# The flow's guard bands: 10 ps of setup at SS and 5 ps of hold at FF in functional mode.
# Start cells may only change threshold, to a twin of the same footprint, so the first
# rounds swap thresholds alone. Then start cells are dont_touch, and the repair buffers nets
# and sizes and places only new cells. Hold pads only the ends under the margin, not the
# narrow ones that meet it, which release 1.1 signed off as they are. The electrical repair
# is left out, since no pin is over a limit.
# The macros' constant pins keep their tie cells: the repair would give groups of them new ones
set tie_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tie_nets [[$iterm getNet] getName]
      }
    }
  }
}
foreach net $tie_nets {
  set_dont_touch [get_nets $net]
}
eco_repair_thresholds 10
foreach name $start_names {
  set_dont_touch [get_cells $name]
}
eco_repair_new_cells 10 5
foreach name $start_names {
  unset_dont_touch [get_cells $name]
}

# Threshold swaps at the last ends under the margin
# Release 1.1's own lever, run the other way: on the worst path of each end under the setup
# margin at SS, the data cells with the longest delays go to their SLVT twin, of the same
# footprint, one at a time until the end meets the margin. An end's swaps are taken back if
# hold at FF falls under the smaller of its start and the 5 ps margin. Flops and clock cells
# keep their thresholds, as the tree was built for them.
proc path_cells {end} {
  set block [ord::get_db_block]
  set cells {}
  set previous ""
  foreach point [get_property $end points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set inst [$block findInst [file dirname [get_full_name $pin]]]
      if {$inst ne "NULL"} {
        set master [$inst getMaster]
        set output [[$inst findITerm [file tail [get_full_name $pin]]] getNet]
        if {![regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]] && [$output getSigType] ne "CLOCK"
            && [regexp {_ASAP7_75t_(R|L)$} [$master getName]]} {
          lappend cells [list [expr {$arrival - $previous}] $inst]
        }
      }
    }
    set previous $arrival
  }
  lmap item [lsort -real -decreasing -index 0 $cells] {lindex $item 1}
}

extract_and_read 16_eco1_route_repaired
set setup_margin 10.0
set hold_floor [expr {min(5.0, [worst_slack -min -corner fast])}]
set swapped 0
for {set round 0} {$round < 5} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1]
  set changed 0
  foreach end $ends {
    set endpoint [$end endpoint]
    set moves {}
    foreach inst [path_cells $end] {
      if {[get_property $endpoint slack_max] >= $setup_margin} {
        break
      }
      set master [$inst getMaster]
      set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L)$} [$master getName] _ASAP7_75t_SL]]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        lappend moves [list $inst $master]
      }
    }
    if {[llength $moves] == 0} {
      continue
    }
    if {[worst_slack -min -corner fast] < $hold_floor} {
      foreach move $moves {
        [lindex $move 0] swapMaster [lindex $move 1]
      }
    } else {
      incr swapped [llength $moves]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}
puts [format "ECO thresholds: %d cells to SLVT, setup %.1f ps at SS, hold %.1f ps at FF" $swapped \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Checks of the wires, as after the block's detailed route
set antenna_nets [check_antennas -report_file $::env(REPORT_DIR)/eco1_route_antenna.rpt]
eco_check_routes $::env(REPORT_DIR)/eco1_route_drc.rpt
set handle [open $::env(REPORT_DIR)/eco1_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "ECO route: $markers router markers, $antenna_nets antenna violations"

release_start_cells $locked
write_db $::env(BUILD_DIR)/16_eco1_route.odb
write_def $::env(BUILD_DIR)/16_eco1_route.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::env(BUILD_DIR)/16_eco1_route.v

extract_and_read 16_eco1_route
new_cell_paths $::env(REPORT_DIR)/eco1_new_paths_after
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/eco1_route_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/eco1_route_hold.rpt
write_summary 16_eco1_route

# Lengths of the nets that a new cell drives or reads, longest first
set block [ord::get_db_block]
set start_set [start_cell_set $start_names]
set lengths {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start_set [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  set wire [$net getWire]
  if {$touched && $wire ne "NULL"} {
    lappend lengths [list [ord::dbu_to_microns [$wire getLength]] [$net getName] [llength [$net getITerms]]]
  }
}
set handle [open $::env(REPORT_DIR)/eco1_new_nets.rpt w]
puts $handle [format "%-10s %-6s %s" length_um pins net]
foreach entry [lsort -real -decreasing -index 0 $lengths] {
  puts $handle [format "%-10.1f %-6d %s" {*}[lreplace $entry 1 2 [lindex $entry 2] [lindex $entry 1]]]
}
close $handle
puts "ECO nets touched: [llength $lengths], longest [lindex [lsort -real -decreasing -index 0 $lengths] 0]"

set handle [open $::env(REPORT_DIR)/16_eco1_route.summary.rpt a]
puts $handle "router_markers $markers"
puts $handle "antenna_violations $antenna_nets"
close $handle
