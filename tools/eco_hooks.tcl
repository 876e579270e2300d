# Commands of laypnr beyond OpenROAD's for a functional ECO on a routed design, read by the
# ECO stages in flow/eco1/ through ECO_HOOKS. Without this file those stages fall back on
# OpenROAD's incremental global route and repair.

# ECO edits on a routed design
# follow_edits, called before the edits, opens a session that notes them; called after, it
# places what changed and routes the touched nets globally, and global_route -end_incremental
# closes the session.
proc eco_open_edits {} {
  follow_edits
}

proc eco_route_edits {} {
  follow_edits
}

# Repair on extracted wires: each round repairs, routes and extracts again, and rounds that
# lose are taken back. -all_gains keeps a round for any gain, since an ECO's misses are
# narrow; -skip_layers leaves the start's long nets on their layers; -skip_design leaves
# the electrical repair out. The threshold round allows nothing but threshold swaps.
proc eco_repair_thresholds {setup_margin} {
  repair_routed_timing -setup_margin $setup_margin -all_gains -skip_hold -skip_design -skip_layers \
    -repair_args {-sequence vt_swap}
}

proc eco_repair_new_cells {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains -skip_layers \
    -skip_design -hold_args {-hold_missed_only}
}

# Router markers left on the routed design, into a report, without routing
proc eco_check_routes {report} {
  detailed_route -check_only -output_drc $report
}
