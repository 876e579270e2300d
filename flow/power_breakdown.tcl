# Standard-cell power of the full and idle bench runs, by clock gate, tree level, cell class and threshold
set corner_processes {slow SS}
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/final.odb
read_spef -corner slow $::env(BUILD_DIR)/final.spef
read_sdc $::env(SDC_FUNC_FILE)
set_propagated_clock [all_clocks]
set corner [sta::find_corner slow]
set block [ord::get_db_block]

# Clock network
# The walk goes from each clock port through buffers, inverters and clock gates (by their CLK
# pin). Every other cell on a clock net is a sink. Each clock cell keeps its level from the
# port, the gate nearest above it and the outermost gate above it; a gate counts as its own
# outermost gate when none lies above it. Root gates are found so, not by name. The walk
# returns the kinds of sink below a cell, so that root buffers that feed the macros alone
# can be told apart, and keeps each cell's parent, so that the leaves can be told apart.
proc sink_kind {master pin} {
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(DFF|SDF)} [$master getName]] && $pin eq "CLK"} {
    return flop
  }
  return other
}

proc walk_clock {net clock level root {parent ""}} {
  global clock_cell clock_parent sink
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    set is_gate [expr {[string match ICG* [$master getName]] && $pin eq "CLK"}]
    if {$is_gate || [regexp {^(BUF|INV)} [$master getName]]} {
      set own_root [expr {$is_gate && $root eq "" ? $name : $root}]
      set below {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend below {*}[walk_clock [$output getNet] $clock [expr {$level + 1}] $own_root $name]
        }
      }
      set below [lsort -unique $below]
      set clock_cell($name) [list $clock $level $own_root $is_gate $below]
      set clock_parent($name) $parent
      lappend kinds {*}$below
      if {$is_gate} {
        lappend kinds gate
      }
    } else {
      set kind [sink_kind $master $pin]
      set sink($name) [list $clock $root $kind]
      lappend kinds $kind
    }
  }
  return [lsort -unique $kinds]
}

foreach clock {clk axi_clk} {
  walk_clock [$block findNet $clock] $clock 1 ""
}
set root_gates [lsort [lmap {name entry} [array get clock_cell] {
  expr {[lindex $entry 3] && [lindex $entry 2] eq $name ? $name : [continue]}
}]]

# Leaves of the gated trees: buffers below a gate that drive no other clock cell
foreach {name parent} [array get clock_parent] {
  set has_child($parent) 1
}
set gated_leaves [lsort [lmap {name entry} [array get clock_cell] {
  expr {![lindex $entry 3] && [lindex $entry 2] ne "" && ![info exists has_child($name)] ? $name : [continue]}
}]]

# Cell classes
# The flops have only a QN output, so an inverter after QN stands in for Q; it is counted apart.
# Hold buffers carry the name that hold repair gives them.
proc drives_from_qn {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "QN"
          && [regexp {^(DFF|SDF)} [[[$driver getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

set cells {}
set flops_reached 0
set flops_total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    set class($name) "taps and fill"
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  if {[info exists clock_cell($name)]} {
    set class($name) "clock buffers and gates"
  } elseif {[regexp {^(DFF|SDF)} $master_name]} {
    set class($name) flops
    incr flops_total
    if {[info exists sink($name)]} {
      incr flops_reached
    }
  } elseif {[string match hold* $name]} {
    set class($name) "hold buffers"
  } elseif {[string match INV* $master_name] && [drives_from_qn $inst]} {
    set class($name) "inverters after QN"
  } else {
    set class($name) "other logic"
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> threshold($name)]} {
    error "no threshold in the cell name $master_name of $name"
  }
  lappend cells $name
}
if {$flops_reached != $flops_total} {
  error "the clock walk reached $flops_reached of $flops_total flops"
}

# Power of every cell in each run
# Both activity files annotate the same pins, so the second replaces the first in full.
set runs {workload idle}
foreach run $runs {
  read_saif -scope openbill_icd_tb/dut $::env(POWER_SIM_DIR)/$run/activity.saif
  set sum {0.0 0.0 0.0}
  foreach name $cells {
    set values [lrange [sta::instance_power [sta::find_instance $name] $corner] 0 2]
    set power($run,$name) $values
    set sum [lmap a $sum b $values {expr {$a + $b}}]
  }
  with_output_to_variable text { report_power -corner slow -digits 6 }
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]
      || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macros]} {
    error "no total or macro line in the power report of $run"
  }
  set cell_total [expr {[tcl::mathop::+ {*}$sum]}]
  if {abs($cell_total - ($total - $macros)) > 1e-3 * ($total - $macros)} {
    error "cells sum to $cell_total W in $run against [expr {$total - $macros}] W in the report"
  }
  set run_total($run) $sum
  foreach gate $root_gates {
    lassign [get_property [get_pins $gate/CLK] activity] clock_density
    lassign [get_property [get_pins $gate/GCLK] activity] gated_density
    set open($run,$gate) [expr {$clock_density > 0 ? $gated_density / $clock_density : 0.0}]
  }
}

# Sums into rows
proc add_row {table row names} {
  global runs power rows
  if {![info exists rows($table,$row,count)]} {
    set rows($table,$row,count) 0
    foreach run $runs {
      set rows($table,$row,$run) {0.0 0.0 0.0}
    }
    lappend rows($table) $row
  }
  foreach name $names {
    incr rows($table,$row,count)
    foreach run $runs {
      set rows($table,$row,$run) [lmap a $rows($table,$row,$run) b $power($run,$name) {expr {$a + $b}}]
    }
  }
}

proc milliwatts {values} {
  lmap value $values {format %.3f [expr {1000.0 * $value}]}
}

proc short_name {name} {
  regsub {\.u_cell$} [string map {\\ ""} $name] ""
}

# Table of rows as reStructuredText
proc write_table {handle title header rows_out} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows_out {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $handle "$title\n"
  puts $handle $rule
  puts $handle [join [lmap width $widths cell $header {format %-${width}s $cell}] "  "]
  puts $handle $rule
  foreach row $rows_out {
    puts $handle [join [lmap width $widths cell $row {format %-${width}s $cell}] "  "]
  }
  puts $handle "$rule\n"
}

# By root gate
# A gate's tree holds every clock cell below it, nested gates included, and its flops every
# flop that it clocks. The ungated root of each clock is split into the buffers that lead
# to the macros alone, the other buffers, and the flops on the ungated clock.
set gate_rows {}
foreach gate $root_gates {
  set tree [lmap {name entry} [array get clock_cell] {expr {[lindex $entry 2] eq $gate ? $name : [continue]}}]
  set flops [lmap {name entry} [array get sink] {expr {[lindex $entry 1] eq $gate && [lindex $entry 2] eq "flop" ? $name : [continue]}}]
  set macros [lmap {name entry} [array get sink] {expr {[lindex $entry 1] eq $gate && [lindex $entry 2] eq "macro" ? $name : [continue]}}]
  add_row gate_tree $gate $tree
  add_row gate_flops $gate $flops
  set nested [llength [lmap name $tree {expr {[lindex $clock_cell($name) 3] ? $name : [continue]}}]]
  lappend gate_rows [list [short_name $gate] [lindex $clock_cell($gate) 0] \
    [format %.2f $open(idle,$gate)] [format %.2f $open(workload,$gate)] \
    [llength $tree] [expr {$nested - 1}] [llength $flops] [llength $macros] \
    {*}[milliwatts [list [tcl::mathop::+ {*}$rows(gate_tree,$gate,idle)] [tcl::mathop::+ {*}$rows(gate_flops,$gate,idle)] \
                         [tcl::mathop::+ {*}$rows(gate_tree,$gate,workload)] [tcl::mathop::+ {*}$rows(gate_flops,$gate,workload)]]]]
}
foreach clock {clk axi_clk} {
  set to_macros [lmap {name entry} [array get clock_cell] {
    expr {[lindex $entry 0] eq $clock && [lindex $entry 2] eq "" && [lindex $entry 4] eq "macro" ? $name : [continue]}
  }]
  set other [lmap {name entry} [array get clock_cell] {
    expr {[lindex $entry 0] eq $clock && [lindex $entry 2] eq "" && [lindex $entry 4] ne "macro" ? $name : [continue]}
  }]
  set flops [lmap {name entry} [array get sink] {
    expr {[lindex $entry 0] eq $clock && [lindex $entry 1] eq "" && [lindex $entry 2] eq "flop" ? $name : [continue]}
  }]
  set macros [lmap {name entry} [array get sink] {
    expr {[lindex $entry 0] eq $clock && [lindex $entry 1] eq "" && [lindex $entry 2] eq "macro" ? $name : [continue]}
  }]
  add_row root "$clock buffers to macros" $to_macros
  add_row root "$clock other root buffers" $other
  add_row root "$clock flops" $flops
  foreach name $flops {
    lappend ungated_by_unit([lindex [split [string map {\\ ""} $name] .] 0]) $name
  }
  lappend gate_rows [list "$clock ungated root" $clock 1.00 1.00 \
    [expr {[llength $to_macros] + [llength $other]}] 0 [llength $flops] [llength $macros] \
    {*}[milliwatts [list [expr {[tcl::mathop::+ {*}$rows(root,$clock buffers to macros,idle)] + [tcl::mathop::+ {*}$rows(root,$clock other root buffers,idle)]}] \
                         [tcl::mathop::+ {*}$rows(root,$clock flops,idle)] \
                         [expr {[tcl::mathop::+ {*}$rows(root,$clock buffers to macros,workload)] + [tcl::mathop::+ {*}$rows(root,$clock other root buffers,workload)]}] \
                         [tcl::mathop::+ {*}$rows(root,$clock flops,workload)]]]]
}

# By clock tree level
# Levels above the gates count from the port; levels below count from the root gate, which is
# level 0 of its own tree.
foreach {name entry} [array get clock_cell] {
  lassign $entry clock level root
  if {$root eq ""} {
    lappend by_level([format "%s root, level %02d" $clock $level]) $name
  } else {
    set depth [expr {$level - [lindex $clock_cell($root) 1]}]
    lappend by_level([format "%s below gates, level %02d" $clock $depth]) $name
  }
}
foreach key [lsort [array names by_level]] {
  add_row level [regsub { 0(\d)$} $key { \1}] $by_level($key)
}

# By class and threshold
foreach name $cells {
  lappend by_class($class($name)) $name
  lappend by_threshold($threshold($name)) $name
  lappend by_both($class($name),$threshold($name)) $name
}
foreach key {flops "clock buffers and gates" "hold buffers" "inverters after QN" "other logic"} {
  add_row class $key $by_class($key)
}
foreach key {R L SL} {
  add_row threshold $key $by_threshold($key)
}
foreach name $gated_leaves {
  lappend leaves_by_threshold($threshold($name)) $name
}
foreach key {R L SL} {
  if {[info exists leaves_by_threshold($key)]} {
    add_row leaves $key $leaves_by_threshold($key)
  }
}

# Report
proc power_rows {table} {
  global rows
  lmap row $rows($table) {
    list $row $rows($table,$row,count) {*}[milliwatts $rows($table,$row,idle)] \
      [format %.3f [expr {1000.0 * [tcl::mathop::+ {*}$rows($table,$row,idle)]}]] \
      {*}[milliwatts $rows($table,$row,workload)] \
      [format %.3f [expr {1000.0 * [tcl::mathop::+ {*}$rows($table,$row,workload)]}]]
  }
}
set power_header {Cells Count {Idle int} {Idle sw} {Idle leak} {Idle total} {Full int} {Full sw} {Full leak} {Full total}}

set handle [open $::env(REPORT_DIR)/power_breakdown.rpt w]
puts $handle "Standard-cell power at the slow corner (mW), idle and full (workload) runs\n"
foreach run $runs {
  puts $handle [format "%-8s internal %.3f switching %.3f leakage %.3f total %.3f" $run \
    {*}[milliwatts $run_total($run)] [expr {1000.0 * [tcl::mathop::+ {*}$run_total($run)]}]]
}
puts $handle ""
write_table $handle "By root clock gate" \
  {Gate Clock {Open idle} {Open full} {Clock cells} {Gates below} Flops Macros {Idle tree} {Idle flops} {Full tree} {Full flops}} $gate_rows
write_table $handle "Ungated roots" [lreplace $power_header 0 0 Part] [power_rows root]
foreach unit [lsort [array names ungated_by_unit]] {
  add_row unit $unit $ungated_by_unit($unit)
}
write_table $handle "Flops on the ungated clocks by unit" [lreplace $power_header 0 0 Unit] [power_rows unit]
write_table $handle "By clock tree level" [lreplace $power_header 0 0 Level] [power_rows level]
write_table $handle "By cell class" [lreplace $power_header 0 0 Class] [power_rows class]
write_table $handle "By threshold" [lreplace $power_header 0 0 Threshold] [power_rows threshold]
write_table $handle "Leaves of the gated trees by threshold" [lreplace $power_header 0 0 Threshold] [power_rows leaves]

set leakage_rows {}
foreach key {flops "clock buffers and gates" "hold buffers" "inverters after QN" "other logic"} {
  set row [list $key]
  foreach vt {R L SL} {
    set names [expr {[info exists by_both($key,$vt)] ? $by_both($key,$vt) : {}}]
    set leakage 0.0
    foreach name $names {
      set leakage [expr {$leakage + [lindex $power(idle,$name) 2]}]
    }
    lappend row [llength $names] [format %.3f [expr {1000.0 * $leakage}]]
  }
  lappend leakage_rows $row
}
write_table $handle "Idle leakage by class and threshold" \
  {Class {R cells} {R leak} {L cells} {L leak} {SL cells} {SL leak}} $leakage_rows
close $handle
puts "Power breakdown written to $::env(REPORT_DIR)/power_breakdown.rpt"
