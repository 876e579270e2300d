source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/7_detail_place.odb
read_sdc $::env(SDC_FUNC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires are estimated on M5, where the router puts the trunks; the platform's
# figure for clock wires has over twice M5's resistance.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

proc microns {value} {
  ord::dbu_to_microns $value
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Root gates beside the clock pins
# Each gate that the clk or axi_clk port drives directly moves, with the NAND that forces
# it open in reset and the register that sets its enable, into a row just south of the
# check-node macros, under the clock pins. The gated subtrees then start at the root, and
# the enable path from register to gate stays short.
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set macro_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_decoder.* [$inst getName]]} {
    set macro_bottom [expr {min($macro_bottom, [microns [[$inst getBBox] yMin]])}]
  }
}
set root_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]
      && [[[$inst findITerm CLK] getNet] getName] in {clk axi_clk}} {
    lappend root_gates $inst
  }
}
set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]
set row_y [expr {$macro_bottom - 1.08 - 2.5}]
set x [expr {$clock_x - 1.5 * [llength $root_gates]}]
set root_cells {}
foreach gate $root_gates {
  set group [list $gate]
  set enable_net [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 2} {incr depth} {
    set driver [driver_of $enable_net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    lappend group $cell
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      break
    }
    # The other input, the reset that forces every gate open, reaches all gates
    set enable_net ""
    set fewest 1000000
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set source [driver_of [$iterm getNet]]
      if {$source eq "" || ![string match SDFH* [[[$source getInst] getMaster] getName]]} continue
      set loads [llength [[$iterm getNet] getITerms]]
      if {$loads < $fewest} {
        set enable_net [$iterm getNet]
        set fewest $loads
      }
    }
    if {$enable_net eq ""} {
      break
    }
  }
  set offset 0.0
  foreach cell $group {
    $cell setLocation [ord::microns_to_dbu [expr {$x + $offset}]] [ord::microns_to_dbu $row_y]
    set offset [expr {$offset + [microns [[$cell getMaster] getWidth]] + 0.2}]
  }
  puts "Root gate [$gate getName]: moved with [join [lmap cell [lrange $group 1 end] {$cell getName}] {, }]"
  lappend root_cells {*}$group
  set x [expr {$x + 3.0}]
}
detailed_placement

# The tree builder would move the gates towards their registers again, so they stay
# locked until the tree stands.
foreach cell $root_cells {
  $cell setPlacementStatus LOCKED
}

# Macro clock pins
# Left on the clock nets, the SRAMs would get a tree of their own, clocked well ahead of
# their registers, which costs hold buffers on every macro input. Each macro gets a buffer
# of its own beside its pins instead, so that the tree builder balances it as a branch,
# like a clock gate. The pins take 25 fF each, as much as forty register clock pins, so the
# buffer is a large one.
set macro_buffer BUFx16f_ASAP7_75t_SL
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $pins]} continue

  # In front of the pin edge, clear of the halo
  set box [$inst getBBox]
  set pin_box [[$inst findITerm [lindex [split [lindex $pins 0] /] end]] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set x [expr {[microns [$box xMin]] - 2.5}]
  } else {
    set x [expr {[microns [$box xMax]] + 1.5}]
  }
  incr macro_count
  insert_buffer \
    -buffer_cell $macro_buffer \
    -load_pins [get_pins $pins] \
    -location [list $x [microns $pin_y]] \
    -buffer_name clkbuf_macro_$macro_count \
    -net_name clknet_macro_$macro_count
}
detailed_placement
puts "Macro clock buffers: $macro_count"

# Clock trees
# Buffers of the lowest threshold keep the insertion delay well under the 380 ps of the
# specification at the slow corner; with the low threshold the tree took 370 ps. Leaves aim
# at the libraries' own slew (about 38 ps at the slow corner), under the 60 ps that sign-off
# allows at the typical one. The tool's own options, such as a bound on skew, come from
# its hooks.
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL \
  {*}$tree_options

foreach cell $root_cells {
  $cell setPlacementStatus PLACED
}

# Clock report before repair
estimate_parasitics -placement
report_cts -out_file $::env(REPORT_DIR)/cts.rpt
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
}

write_db $::env(BUILD_DIR)/8_cts.odb
write_def $::env(BUILD_DIR)/8_cts.def
