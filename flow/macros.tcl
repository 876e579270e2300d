source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Macros of one store, found by master and by the unit that holds them, in name order
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count macros $master named $pattern, found [llength $found]"
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

# Places a macro with its lower-left corner at x y, then moves it by less than a track so
# that its pins sit on the tracks of the layer that reaches them: M4 for pins on a west or
# east edge, M5 for pins on a north or south edge. Both have a 0.048 um pitch at 0.012.
proc place_on_tracks {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set pin [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin $iterm
      break
    }
  }
  set box [$pin getBBox]
  if {$orientation in {R0 MY R180 MX}} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set pitch [ord::microns_to_dbu 0.048]
  set offset [ord::microns_to_dbu 0.012]
  set shift [ord::dbu_to_microns [expr {($centre - $offset) % $pitch}]]
  set step [ord::dbu_to_microns $pitch]

  # Move down or left onto the track, or up or right where that would leave the core
  if {$orientation in {R0 MY R180 MX}} {
    set y [expr {$y - $shift < $::core_bottom ? $y - $shift + $step : $y - $shift}]
  } else {
    set x [expr {$x - $shift < $::core_left ? $x - $shift + $step : $x - $shift}]
  }
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

proc macro_width {inst orientation} {
  set master [$inst getMaster]
  if {$orientation in {R90 R270 MXR90 MYR90}} {
    return [ord::dbu_to_microns [$master getHeight]]
  }
  return [ord::dbu_to_microns [$master getWidth]]
}

proc macro_height {inst orientation} {
  set master [$inst getMaster]
  if {$orientation in {R90 R270 MXR90 MYR90}} {
    return [ord::dbu_to_microns [$master getWidth]]
  }
  return [ord::dbu_to_microns [$master getHeight]]
}

# Spacing
# Neighbouring macros stand two halos apart, so no row piece is left between them. The
# channel inside the LLR block keeps rows for the hold buffers of its west column.
set halo 1.08
set gap [expr {2 * $halo}]
set llr_channel 6.48

# Channel LLR store
# A two-by-two block in the north-west corner. Each macro is mirrored so that its pins face
# east, towards the arrival unit and the decoder's load path. The west column reaches out
# through the channel between the columns.
set llr [find_macros fakeregfile_64x64 *u_llr_store* 4]
set llr_width [macro_width [lindex $llr 0] MY]
set llr_height [macro_height [lindex $llr 0] MY]
set column_x [list $core_left [expr {$core_left + $llr_width + $llr_channel}]]
set row_y [list [expr {$core_top - $llr_height}] [expr {$core_top - 2 * $llr_height - $gap}]]
foreach inst $llr position {0 1 2 3} {
  set x [lindex $column_x [expr {$position / 2}]]
  set y [lindex $row_y [expr {$position % 2}]]
  place_on_tracks $inst $x $y MY
}
set llr_right [expr {[lindex $column_x 1] + $llr_width}]

# Facing pairs
# Every macro stands upright, its pins on its west or east edge. The pins are M4 squares
# with the supply bars close behind them, so they can be reached only by M4 wires along
# their own tracks: a turned macro, with its pins on a north or south edge, leaves them
# to vias that break the end-of-line rules. Two macros face each other across a channel
# of rows, the left one mirrored so that its pins face east, and the pairs stand two
# halos apart.
proc place_pairs {insts x y} {
  set position 0
  foreach inst $insts {
    if {$position % 2 == 0} {
      place_on_tracks $inst $x $y MY
      set x [expr {$x + [macro_width $inst MY] + $::llr_channel}]
    } else {
      place_on_tracks $inst $x $y R0
      set x [expr {$x + [macro_width $inst R0] + $::gap}]
    }
    incr position
  }
  return $x
}

# Check-node store
# A row of four pairs along the north edge, over the check-node array, centred on the
# core unless that would reach into the LLR block.
set check [find_macros fakeregfile_32x46 u_decoder.* 8]
set check_width [macro_width [lindex $check 0] MY]
set check_height [macro_height [lindex $check 0] MY]
set row_width [expr {8 * $check_width + 4 * $llr_channel + 3 * $gap}]
set x [expr {max(($core_left + $core_right - $row_width) / 2, $llr_right + 4 * $halo)}]
place_pairs $check $x [expr {$core_top - $check_height}]

# South row
# FFE history in the south-west corner, then the transmit history beside the first
# soft-symbol macro, and the second soft-symbol macro alone with its pins facing east onto
# the re-detect unit.
set south [concat \
  [find_macros fakeregfile_128x64 *u_ffe_store* 2] \
  [find_macros fakeram7_256x32 u_tx_capture.* 1] \
  [find_macros fakeregfile_64x64 u_mapper.* 2]]
place_pairs $south $core_left $core_bottom

# Keep-out
# Rows are cut one halo from every macro, so no cell sits against a macro's edge.
cut_rows -halo_width_x $halo -halo_width_y $halo

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "Macro %-45s %-6s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

write_db $::env(BUILD_DIR)/2_macros.odb
write_def $::env(BUILD_DIR)/2_macros.def
