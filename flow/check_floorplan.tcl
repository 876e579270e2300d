# Floorplan and scan targets on a placed layout (CHECK_DB or CHECK_DEF) and the flow settings
source $::env(FLOW_DIR)/libraries.tcl
if {[info exists ::env(CHECK_DEF)]} {
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_DB)
}

set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# Outline
# Frozen at RTL freeze, 3:2 at 56% starting utilization on the frozen netlist
set frozen_outline {die_width 247.05 die_height 164.70 core_width 240.57 core_height 160.38}
set ratio [expr {$die_width / $die_height}]
set frozen [expr {abs($die_width - [dict get $frozen_outline die_width]) < 0.001
  && abs($die_height - [dict get $frozen_outline die_height]) < 0.001}]
result outline [expr {$frozen && abs($ratio - 1.5) < 0.002}] \
  [format "die %.3f x %.3f um, ratio %.4f, frozen at %s x %s um" $die_width $die_height $ratio \
    [dict get $frozen_outline die_width] [dict get $frozen_outline die_height]]

# Utilization
# Placement starts at 56% and the repairs before the clock tree add a few points.
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization >= 55.0 && $utilization <= 68.0}] \
  [format "%.1f%% of a %.1f um2 core (55 to 68%%)" $utilization $core_area]
result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Macros
# Each store is found as the flow finds it, and its pins must face the logic it serves.
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Edge of the macro that its signal pins lie on
proc pin_edge {inst} {
  lassign [box_um [$inst getBBox]] left bottom right top
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set gaps [list [expr {$x - $left}] west [expr {$right - $x}] east [expr {$y - $bottom}] south [expr {$top - $y}] north]
    set nearest [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
    dict incr sides $nearest
  }
  if {[dict size $sides] != 1} {
    return "mixed ($sides)"
  }
  return [lindex [dict keys $sides] 0]
}

proc check_group {name insts count edge placement} {
  upvar core_left core_left core_right core_right core_bottom core_bottom core_top core_top die_width die_width die_height die_height
  if {[llength $insts] != $count} {
    result macros_$name 0 "[llength $insts] found, $count expected"
    return
  }
  set problems {}
  foreach inst $insts {
    set facing [pin_edge $inst]
    if {$facing ni $edge} {
      lappend problems "[$inst getName] pins face $facing"
    }
    if {![string match FIRM [$inst getPlacementStatus]] && ![string match *LOCKED* [$inst getPlacementStatus]] && ![string match FIXED [$inst getPlacementStatus]]} {
      lappend problems "[$inst getName] not fixed ([$inst getPlacementStatus])"
    }
    lassign [box_um [$inst getBBox]] left bottom right top
    switch $placement {
      north_west {
        if {$right > $core_left + 0.2 * $die_width || $bottom < $core_bottom + 0.5 * $die_height} {
          lappend problems "[$inst getName] outside the north-west corner"
        }
      }
      north_row {
        if {abs($top - $core_top) > 0.05} {
          lappend problems "[$inst getName] not on the north edge"
        }
      }
      south_row {
        if {abs($bottom - $core_bottom) > 0.05} {
          lappend problems "[$inst getName] not on the south edge"
        }
      }
    }
  }
  if {$placement eq "north_west"} {
    set lefts [lsort -unique -real [lmap inst $insts {um [[$inst getBBox] xMin]}]]
    set bottoms [lsort -unique -real [lmap inst $insts {um [[$inst getBBox] yMin]}]]
    set tops [lmap inst $insts {um [[$inst getBBox] yMax]}]
    if {[llength $lefts] != 2 || [llength $bottoms] != 2} {
      lappend problems "not a two-by-two block"
    }
    if {abs([lindex $lefts 0] - $core_left) > 0.05 || abs([tcl::mathfunc::max {*}$tops] - $core_top) > 0.05} {
      lappend problems "block not in the corner"
    }
  }
  result macros_$name [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "$count macros, pins $edge"}]
}

# Every macro stands upright, its pins on its west or east edge, since M4 pins on a north
# or south edge cannot be reached cleanly.
check_group channel_llr [macros_of fakeregfile_64x64 *u_llr_store*] 4 east north_west
check_group check_node [macros_of fakeregfile_32x46 u_decoder.*] 8 {east west} north_row
check_group ffe_history [macros_of fakeregfile_128x64 *u_ffe_store*] 2 {east west} south_row
check_group transmit_history [macros_of fakeram7_256x32 u_tx_capture.*] 1 {east west} south_row
check_group soft_symbol [macros_of fakeregfile_64x64 u_mapper.*] 2 {east west} south_row

# Macros inside the core, apart from each other and on the manufacturing grid
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
set problems {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] left bottom right top
  if {$left < $core_left - 0.001 || $bottom < $core_bottom - 0.001 || $right > $core_right + 0.001 || $top > $core_top + 0.001} {
    lappend problems "[$inst getName] outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_um [$other getBBox]] l b r t
    if {$left < $r && $l < $right && $bottom < $t && $b < $top} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macros_legal [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros inside the core, no overlap"}]

# Keep-out
# No cell and no row within the 1.08 um halo of a macro.
set halo 1.07
set near {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [box_um [$inst getBBox]] left bottom right top
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] l b r t
    if {$left < $r + $halo && $l - $halo < $right && $bottom < $t + $halo && $b - $halo < $top} {
      lappend near "[$inst getName] at [$macro getName]"
    }
  }
}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] left bottom right top
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] l b r t
    if {$left < $r + $halo && $l - $halo < $right && $bottom < $t + $halo && $b - $halo < $top} {
      lappend near "row [$row getName] at [$macro getName]"
    }
  }
}
result keep_out [expr {[llength $near] == 0}] \
  [expr {[llength $near] ? "[llength $near] inside a halo, such as [lindex $near 0]" : "no cell or row within 1.08 um of a macro"}]

# Pin sides
proc pin_side {bterm} {
  upvar die_left die_left die_right die_right die_bottom die_bottom die_top die_top
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return none
  }
  lassign [box_um [[lindex $pins 0] getBBox]] left bottom right top
  if {abs($left - $die_left) < 0.001} { return west }
  if {abs($right - $die_right) < 0.001} { return east }
  if {abs($bottom - $die_bottom) < 0.001} { return south }
  if {abs($top - $die_top) < 0.001} { return north }
  return inside
}

proc pin_centre {bterm} {
  lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] left bottom right top
  list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
}

set wrong {}
set clock_x {}
set axi_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $bterm]
  if {$side in {none inside}} {
    lappend wrong "$name $side"
    continue
  }
  lassign [pin_centre $bterm] x y
  switch -glob $name {
    fe_* - tx_* {
      if {$side ne "west" || $y < $die_bottom + 0.3 * $die_height || $y > $die_bottom + 0.7 * $die_height} {
        lappend wrong "$name on $side at y [format %.1f $y], not west middle"
      }
    }
    pcs_* {
      if {$side ne "east"} { lappend wrong "$name on $side, not east" }
    }
    s_axi_* {
      if {$side ne "north"} { lappend wrong "$name on $side, not north" }
      lappend axi_x $x
    }
    clk - rst_n - axi_clk - axi_rst_n {
      if {$side ne "north" || $x < $die_left + 0.4 * $die_width || $x > $die_left + 0.6 * $die_width} {
        lappend wrong "$name on $side at x [format %.1f $x], not north centre"
      }
      lappend clock_x $x
    }
    scan_* - test_mode {
      if {$side ne "south"} { lappend wrong "$name on $side, not south" }
    }
    default {
      lappend wrong "$name has no side in the plan"
    }
  }
}
if {[llength $axi_x] && [llength $clock_x] && [tcl::mathfunc::max {*}$axi_x] > [tcl::mathfunc::min {*}$clock_x]} {
  lappend wrong "AXI pins reach east of the clocks"
}
result pin_sides [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "[llength $wrong] wrong, such as [lrange $wrong 0 2]" : "every signal pin on its planned edge"}]

# Routing layers
# Signals and the block's supply pins stay on M1 to M7; the supply pins are the M7 straps.
set problems {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq "NULL"} continue
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M7"} { lappend problems "[$bterm getName] pin on $layer" }
      } elseif {$layer ni {M2 M3 M4 M5 M6 M7}} {
        lappend problems "[$bterm getName] pin on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$wire getTechLayer] getName]
      }
      if {$layer in {M8 M9 Pad}} {
        lappend problems "[$net getName] wire on $layer"
        break
      }
    }
  }
}
set supply_pins [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getSigType}] POWER]]
if {$supply_pins == 0} {
  lappend problems "no supply pins"
}
foreach script [glob $::env(FLOW_DIR)/*.tcl $::env(FLOW_DIR)/scan/*.tcl] {
  set handle [open $script]
  set text [read $handle]
  close $handle
  foreach {match layers} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    if {![regexp {^M[1-7]-M[1-7]$} $layers]} {
      lappend problems "[file tail $script] routes signals on $layers"
    }
  }
}
result routing_layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "pins and settings on M1 to M7, supply pins on M7"}]

# Flow settings
# The floorplan takes the frozen outline as numbers, and the grid's pins are its M7 straps.
proc script_text {name} {
  set handle [open $::env(FLOW_DIR)/$name]
  set text [read $handle]
  close $handle
  return $text
}
set problems {}
foreach {name value} $frozen_outline {
  if {![regexp "\nset $name $value\n" [script_text floorplan.tcl]]} {
    lappend problems "floorplan.tcl does not set $name to the frozen $value um"
  }
}
if {![regexp {define_pdn_grid -name core -pins M7\n} [script_text pdn.tcl]]} {
  lappend problems "pdn.tcl does not make the M7 straps the supply pins"
}
result flow_settings [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "frozen outline, M7 supply pins"}]

# Scan chains
# Followed from each scan_in through SI and QN, and through any lockup latch, to its scan_out
# gate. Every flop is a scan flop in exactly one chain, a chain keeps to one clock, the last
# one holds the axi_clk flops, and no chain ends on the first stage of a reset synchronizer.
# Every latch is a lockup latch of a chain, on the leaf clock net of the flop before it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc through_buffers {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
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

# Loads of a net, looking through buffers and inverters, each with the number of
# inversions on its way
proc loads_with_parity {net {parity 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master kind]} {
      set step [expr {$kind eq "INV" ? 1 : 0}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[loads_with_parity [$out getNet] [expr {($parity + $step) % 2}]]
        }
      }
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  return $loads
}

proc loads_through_buffers {net} {
  lmap load [loads_with_parity $net] {lindex $load 0}
}

set flops {}
set latches {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^DFF} $master]} {
    incr plain
  } elseif {[regexp {^D[HL]L} $master]} {
    dict set latches [$inst getName] 0
  }
}
set problems {}
if {$plain} {
  lappend problems "$plain flops without scan"
}
# Whether a net reaches a port, directly or through buffers
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

set clock_cache {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] missing"
    continue
  }
  set members {}
  set lockups 0
  set clocks {}
  set net [$port getNet]
  set ends_at_port 0
  while {1} {
    set loads [loads_through_buffers $net]
    set scan_inputs {}
    foreach load $loads {
      if {[[$load getMTerm] getName] eq "SI" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend scan_inputs $load
      }
    }
    if {[llength $scan_inputs] > 1} {
      lappend problems "chain $chain forks after [llength $members] flops"
      break
    }
    set lockup ""
    foreach load $loads {
      if {[[$load getMTerm] getName] eq "D" && [string match DLL* [[[$load getInst] getMaster] getName]]} {
        set lockup [$load getInst]
      }
    }
    if {[llength $scan_inputs] == 0 && $lockup ne ""} {
      if {![dict exists $latches [$lockup getName]] || [dict get $latches [$lockup getName]]} {
        lappend problems "[$lockup getName] met twice"
        break
      }
      dict incr latches [$lockup getName]
      incr lockups
      if {![llength $members] || [[$lockup findITerm CLK] getNet] ne [[[lindex $members end] findITerm CLK] getNet]} {
        lappend problems "[$lockup getName] not on the clock of the flop before it"
      }
      set net [[$lockup findITerm Q] getNet]
      continue
    }
    if {[llength $scan_inputs] == 0} {
      # End of the chain: the gate to scan_out
      foreach load $loads {
        foreach out [[$load getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] "scan_out\[$chain\]"]} {
            set ends_at_port 1
          }
        }
      }
      break
    }
    set inst [[lindex $scan_inputs 0] getInst]
    if {[dict get $flops [$inst getName]]} {
      lappend problems "[$inst getName] met twice"
      break
    }
    dict incr flops [$inst getName]
    lappend members $inst
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_cache [$clock_net getName]]} {
      dict set clock_cache [$clock_net getName] [through_buffers $clock_net]
    }
    dict set clocks [dict get $clock_cache [$clock_net getName]] 1
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$ends_at_port} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  }
  set expected [expr {$chain == 15 ? "axi_clk" : "clk"}]
  if {[dict keys $clocks] ne [list $expected]} {
    lappend problems "chain $chain clocked by [dict keys $clocks], not $expected alone"
  }
  if {[llength $members]} {
    set last [lindex $members end]
    set data [[$last findITerm D] getNet]
    if {$data ne "NULL" && [through_buffers $data] in {rst_n axi_rst_n}} {
      lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  puts "Chain $chain: [llength $members] flops, $lockups lockup latches, [dict keys $clocks]"
}
set outside 0
dict for {name count} $flops {
  if {$count != 1} {
    incr outside
  }
}
if {$outside} {
  lappend problems "$outside scan flops outside the chains"
}
set stray 0
dict for {name count} $latches {
  if {$count != 1} {
    incr stray
  }
}
if {$stray} {
  lappend problems "$stray latches outside the chains"
}
result scan_chains [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "16 chains hold all [dict size $flops] scan flops and [dict size $latches] lockup latches"}]

# Scan enable reaches every scan flop through buffers, or pairs of inverters, alone
set enabled 0
set inverted 0
foreach load [loads_with_parity [[$block findBTerm scan_en] getNet]] {
  lassign $load iterm parity
  if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    if {$parity} {
      incr inverted
    } else {
      incr enabled
    }
  }
}
result scan_enable [expr {$enabled == [dict size $flops] && $inverted == 0}] \
  "$enabled of [dict size $flops] scan flops on the scan_en tree, $inverted inverted"

puts "Floorplan check: $failures failed"
if {$failures} {
  exit 1
}
