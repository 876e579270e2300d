# The chains follow the clock tree as built, so they are stitched behind it and ordered by
# the clock arrivals at FF in shift, as the shift hold repair times them.
set corner_processes {fast FF}
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/8_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set chain_count 16

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Port that a net comes from, through buffers, inverters and clock gates; empty if none
proc source_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# Flip-flops by clock
# A chain holds the flops of one clock. Clock roots are traced once for each clock net.
set root_of {}
set flops {clk {} axi_clk {}}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![dict exists $root_of $net_name]} {
    dict set root_of $net_name [source_port $clock_net]
  }
  set root [dict get $root_of $net_name]
  if {$root ni {clk axi_clk}} {
    error "flop [$inst getName] is clocked from '$root', not from clk or axi_clk"
  }
  dict lappend flops $root $inst

  # First stage of a reset synchronizer: its D comes straight from a reset port
  set data_net [[$inst findITerm D] getNet]
  if {$data_net ne "NULL" && [source_port $data_net] in {rst_n axi_rst_n}} {
    lappend first_stages $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order of one chain
# The flops of a column run north in its west half and back south in its east half, so a
# chain starts and ends near its scan pins on the south edge.
proc column_order {insts} {
  set points [lmap inst $insts {list {*}[centre $inst] $inst}]
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set west [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $points $half end]]
  lmap point [concat $west $east] {lindex $point 2}
}

# Clock arrival at a flop, late, at FF in shift
proc arrival {inst} {
  get_property [get_pins [$inst getName]/CLK] arrival_max_rise
}

# The leaf groups (flops on one clock leaf net) follow each other along the serpentine, each
# at the median place of its flops. Within a group each hop runs from the later to the
# earlier clock arrival, so the capturing flop is clocked no later than the launching one.
proc leaf_order {insts} {
  set rank 0
  set groups {}
  foreach inst [column_order $insts] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $rank [arrival $inst] $inst]
    incr rank
  }
  set keyed {}
  dict for {net members} $groups {
    set ranks [lsort -integer [lmap member $members {lindex $member 0}]]
    lappend keyed [list [lindex $ranks [expr {[llength $ranks] / 2}]] $members]
  }
  set order {}
  foreach group [lsort -integer -index 0 $keyed] {
    foreach member [lsort -real -decreasing -index 1 [lindex $group 1]] {
      lappend order [lindex $member 2]
    }
  }
  return $order
}

# Chains 0 to 14 take the clk flops in columns of equal count from west to east; the last
# chain takes every axi_clk flop.
set clk_flops [lmap point [lsort -integer -index 0 [lmap inst [dict get $flops clk] {list [lindex [centre $inst] 0] $inst}]] {lindex $point 1}]
set clk_chains [expr {$chain_count - 1}]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * [llength $clk_flops] / $clk_chains}]
  set last [expr {($chain + 1) * [llength $clk_flops] / $clk_chains - 1}]
  lappend chains [leaf_order [lrange $clk_flops $first $last]]
}
lappend chains [leaf_order [dict get $flops axi_clk]]

# A chain must not end on a synchronizer's first stage, which would put the reset port's
# timing straight onto a scan output. Such a flop trades places with the one before it.
set chains [lmap chain $chains {
  while {[lindex $chain end] in $first_stages} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  set chain
}]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Stitching
# scan_in feeds the first flop's SI and each flop's QN the next one's SI. The last QN reaches
# scan_out through an AND with test_mode, since scan_out is low in functional operation.
set test_mode [$block findNet test_mode]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set predecessor {}
set tie_cells {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set launcher ""
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    if {$launcher ne ""} {
      dict set predecessor [$inst getName] [list $chain $launcher]
    }
    set launcher $inst
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  set out_net [odb::dbNet_create $block scan_out_$chain]
  $out_port disconnect

  # The port's old net keeps the tie cell that synthesis shares with other constant pins.
  # Under the port's name a netlist writer would join it to the port again.
  if {$old_net ne "NULL"} {
    set driver [driver_of $old_net]
    if {$driver ne ""} {
      lappend tie_cells [$driver getInst]
    }
    if {[$old_net getName] eq [$out_port getName]} {
      $old_net rename scan_out_tie_$chain
    }
  }
  $out_port connect $out_net
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $out_net
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  $gate setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin] + 1000}]
  $gate setPlacementStatus PLACED
}

# Cells that drove scan_out and now drive nothing
foreach inst [lsort -unique $tie_cells] {
  set net [[driver_of_inst $inst] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
  }
}

# Port buffers of the scan inputs and outputs, as for the other test ports
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port]
}

# Hold of each hop at FF in shift
# The check is the shift hold repair's own: the constraints' uncertainty and the flow's
# 10 ps margin. The first flop of a chain takes its input from the tester and is left to
# that repair.
set hold_margin 10.0
proc hops_under_margin {names margin} {
  set pins {}
  set by_pin {}
  foreach name $names {
    set pin [get_pins $name/SI]
    lappend pins $pin
    dict set by_pin [get_full_name $pin] $name
  }
  set ends [find_timing_paths -path_delay min -corner fast -to $pins \
    -group_path_count [llength $names] -endpoint_path_count 1 -slack_max $margin]
  lmap end $ends {list [dict get $by_pin [get_full_name [$end endpoint]]] [expr {[$end slack] * 1e12}]}
}
estimate_parasitics -placement
set hop_names [dict keys $predecessor]
set failing [hops_under_margin $hop_names $hold_margin]
puts "Scan hops under the $hold_margin ps hold margin after stitching: [llength $failing] of [llength $hop_names]"

# Lockup latches
# A hop that still misses gets a latch that is transparent while the launching clock is low,
# on the launching flop's own leaf net and beside it. The capturing flop then sees the data
# half a period after the launching edge. The latch cells stay on the dont_use lists for
# every repair; only this stage instantiates them.
proc latch_master {flop} {
  regexp {_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> vt
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match DLLx1_ASAP7_75t_$vt [$master getName]]} {
        return $master
      }
    }
  }
  error "no DLLx1 latch cell of threshold $vt"
}

set latches {}
foreach hop $failing {
  lassign $hop name slack
  set capture [$block findInst $name]
  lassign [dict get $predecessor $name] chain launcher
  set index [dict size $latches]
  set latch [odb::dbInst_create $block [latch_master $launcher] scan_lockup_$index]
  set latch_net [odb::dbNet_create $block scan_lockup_${index}_q]
  set scan_input [$capture findITerm SI]
  set data_net [$scan_input getNet]
  $scan_input disconnect
  [$latch findITerm D] connect $data_net
  [$latch findITerm Q] connect $latch_net
  [$latch findITerm CLK] connect [[$launcher findITerm CLK] getNet]
  $scan_input connect $latch_net
  set box [$launcher getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  $latch setDoNotTouch 1
  dict set latches $name [list [$latch getName] $slack]
}
puts "Lockup latches: [dict size $latches]"

detailed_placement
check_placement -verbose
global_connect

# Hops after the latches, for the shift hold repair to finish
estimate_parasitics -placement
set remaining [hops_under_margin $hop_names $hold_margin]
puts "Scan hops under the $hold_margin ps hold margin with the latches: [llength $remaining]"
set latch_pins [get_pins -quiet [lmap latch [dict values $latches] {format %s/D [lindex $latch 0]}]]
if {[llength $latch_pins]} {
  report_checks -path_delay min -corner fast -to $latch_pins -digits 1 > $::env(REPORT_DIR)/scan_lockup_hold.rpt
}

# Chain report
# One line a chain, then its flops in order, each latch on a line of its own in front of the
# flop that it feeds.
set report [open $::env(BUILD_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set clock [expr {$chain < $clk_chains ? "clk" : "axi_clk"}]
  set lines {}
  set latch_count 0
  foreach inst $members {
    if {[dict exists $latches [$inst getName]]} {
      lappend lines "  lockup [lindex [dict get $latches [$inst getName]] 0]"
      incr latch_count
    }
    lappend lines "  [$inst getName]"
  }
  puts $report "chain $chain clock $clock length [llength $members] latches $latch_count in scan_in\[$chain\] out scan_out\[$chain\]"
  puts $report [join $lines "\n"]
  puts "Scan chain $chain: $clock, [llength $members] flops, $latch_count lockup latches"
}
close $report

write_db $::env(BUILD_DIR)/9_scan_stitch.odb
write_def $::env(BUILD_DIR)/9_scan_stitch.def
