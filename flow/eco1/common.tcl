# Start cells of ECO 1 and their lock
# The start database's cells are listed once, when the ECO begins. Every stage locks them
# while it edits, so that placement and repair move only new cells, and writes them back as
# placed, as the start database has them.
proc read_start_cells {} {
  set handle [open $::env(BUILD_DIR)/eco1_start_cells.txt]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

# The start cells' names as a dict, for lookups by name
proc start_cell_set {names} {
  set set {}
  foreach name $names {
    dict set set $name 1
  }
  return $set
}

proc lock_start_cells {names} {
  set block [ord::get_db_block]
  set locked {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "start cell $name is missing"
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  return $locked
}

proc release_start_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Edits and repair on the routed design
# The place-and-route tool's own commands come from its hooks where they are given. Without
# them, OpenROAD's incremental global route and routed repair stand in.
if {[info exists ::env(ECO_HOOKS)]} {
  source $::env(ECO_HOOKS)
}
if {[info commands eco_open_edits] eq ""} {
  proc eco_open_edits {} {
    global_route -start_incremental
  }
  proc eco_route_edits {} {
    detailed_placement
  }
  proc eco_repair_thresholds {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
    detailed_route
  }
  proc eco_repair_new_cells {setup_margin hold_margin} {
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    detailed_route
  }
  proc eco_check_routes {report} {
    detailed_route -output_drc $report
  }
}
