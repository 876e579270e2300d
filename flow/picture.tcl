# Floorplan of a layout from its DEF, as a table for flow/picture.py
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set table [open $::env(PICTURE_TABLE) w]

proc microns {rect} {
  lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {ord::dbu_to_microns $value}
}

puts $table "die [microns [$block getDieArea]]"
puts $table "core [microns [$block getCoreArea]]"

# Macros by master and by the unit that holds them
set roles {
  fakeregfile_32x46  u_decoder.*     check_node
  fakeregfile_64x64  u_llr_store_*   channel_llr
  fakeregfile_64x64  u_mapper.*      soft_symbol
  fakeregfile_128x64 u_ffe_store_*   ffe_history
  fakeram7_256x32    u_tx_capture.*  transmit_history
}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set role ""
  foreach {master pattern name} $roles {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      set role $name
    }
  }
  if {$role eq ""} {
    error "macro [$inst getName] ([[$inst getMaster] getName]) has no role in the picture"
  }
  puts $table "macro $role [$inst getName] [microns [$inst getBBox]]"
  incr macro_count
}
puts "Macros: $macro_count"

# Pins by name
set pin_groups {
  fe_*        front_end
  tx_*        transmit
  pcs_*       pcs
  s_axi_*     axi
  scan_*      test
  test_mode   test
  clk         clock
  axi_clk     clock
  rst_n       reset
  axi_rst_n   reset
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set group ""
  foreach {pattern name} $pin_groups {
    if {$group eq "" && [string match $pattern [$bterm getName]]} {
      set group $name
    }
  }
  if {$group eq ""} {
    error "pin [$bterm getName] has no group in the picture"
  }
  foreach bpin [$bterm getBPins] {
    lassign [microns [$bpin getBBox]] left bottom right top
    puts $table "pin $group [$bterm getName] [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]"
  }
}

# Clock root
# The root buffers are the loads of each clock port. The root gates are the clock gates
# that a port reaches through buffers alone, with no other gate in between.
proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

foreach port {clk axi_clk} {
  set root_net [[$block findBTerm $port] getNet]
  set nets [list $root_net]
  set visited [dict create]
  set gates 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $visited [$inst getName]]} continue
      dict set visited [$inst getName] 1
      if {[string match ICG* [[$inst getMaster] getName]]} {
        puts $table "clock gate $port [$inst getName] [microns [$inst getBBox]]"
        incr gates
      } elseif {[is_buffer $inst]} {
        if {$net eq $root_net} {
          puts $table "clock buffer $port [$inst getName] [microns [$inst getBBox]]"
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  puts "Root gates of $port: $gates"
}

# Standard cells by unit
# Synthesis keeps the hierarchy in the names of registers and instantiated cells only.
# Every other cell takes the unit that most of its neighbours on small signal nets
# already have, in rounds outward from the named cells. Scan pins are left out, since
# the chains cross units.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set name [$inst getName]
  lappend cells $name
  set dot [string first . $name]
  if {$dot > 0} {
    set unit($name) [string range $name 0 [expr {$dot - 1}]]
  }
  set box($name) [microns [$inst getBBox]]
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
  set members {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ni {SI SE}} {
      lappend members [[$iterm getInst] getName]
    }
  }
  foreach member $members {
    lappend neighbours($member) {*}$members
  }
}

proc without_unit {names} {
  global unit
  set open {}
  foreach name $names {
    if {![info exists unit($name)]} {
      lappend open $name
    }
  }
  return $open
}

set open_cells [without_unit $cells]
puts "Cells: [llength $cells], named: [expr {[llength $cells] - [llength $open_cells]}]"
set round 0
while {[llength $open_cells]} {
  set found {}
  foreach name $open_cells {
    if {![info exists neighbours($name)]} continue
    set votes [dict create]
    foreach neighbour $neighbours($name) {
      if {[info exists unit($neighbour)]} {
        dict incr votes $unit($neighbour)
      }
    }
    if {[dict size $votes]} {
      lappend found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {![llength $found]} break
  foreach {name name_unit} $found {
    set unit($name) $name_unit
  }
  set open_cells [without_unit $open_cells]
  incr round
}
puts "Rounds: $round, cells without a unit: [llength $open_cells]"

foreach name $cells {
  set cell_unit [expr {[info exists unit($name)] ? $unit($name) : "none"}]
  puts $table "cell $cell_unit $box($name)"
}

# Cells to mark, such as those an ECO added, from a list of instance names
if {[info exists ::env(PICTURE_MARKS)] && $::env(PICTURE_MARKS) ne ""} {
  set handle [open $::env(PICTURE_MARKS)]
  set marked 0
  foreach line [split [string trim [read $handle]] "\n"] {
    set name [lindex $line 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "no cell $name to mark"
    }
    puts $table "mark [microns [$inst getBBox]]"
    incr marked
  }
  close $handle
  puts "Marked cells: $marked"
}
close $table
