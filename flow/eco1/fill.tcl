# ECO 1 fill
# Release 1.1's fillers come back where no new cell sits, under their own names and places.
# The gaps left beside new cells get new fillers, as the finish stage would give them.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco1/common.tcl
read_db $::env(BUILD_DIR)/16_eco1_route.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Boxes of the new cells, by row, and their list with masters and places
set start_names [start_cell_set [read_start_cells]]
set new_boxes {}
set new_count 0
set added [open $::env(BUILD_DIR)/eco1_new_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] || [[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  puts $added "[$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
  incr new_count
}
close $added

# Start fillers back, unless a new cell covers them
set handle [open $::env(BUILD_DIR)/eco1_fillers.txt]
set removed [open $::env(BUILD_DIR)/eco1_fillers_removed.txt w]
set restored 0
set dropped 0
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set covered 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    puts $removed $name
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $handle
close $removed
puts "ECO fill: $new_count new cells, $restored start fillers back, $dropped under new cells"

# Gaps beside the new cells
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix ECO1_FILLER_ $fillers
global_connect
check_placement -verbose

write_db $::env(BUILD_DIR)/17_eco1_fill.odb
write_def $::env(BUILD_DIR)/17_eco1_fill.def
