source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
read_db $::env(BUILD_DIR)/10_repair.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Hold in scan shift
# Paths from scan_in to the first flop of each chain, and from the reset pins through the
# test-mode bypass, are timed only in shift, so they get their hold buffers in a session of
# their own, with the shift constraints. Setup has 10 ns here and stays far from binding.
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT_FILE)
set_propagated_clock [all_clocks]
write_summary 11_shift_hold_before

repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/shift_hold.rpt
write_summary 11_shift_hold

write_db $::env(BUILD_DIR)/11_shift_hold.odb
write_def $::env(BUILD_DIR)/11_shift_hold.def
