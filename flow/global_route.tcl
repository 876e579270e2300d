source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
read_db $::env(BUILD_DIR)/11_shift_hold.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Constraints first, so that the router knows the clock nets
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC_FILE)
set_propagated_clock [all_clocks]

# Layers
# Signals on M2 to M7, clocks from M4 up. M1 holds the cells' pins and rails, and M8 and M9
# belong to the chip's grid.
set_routing_layers -signal M2-M7 -clock M4-M7

global_route \
  -congestion_report_file $::env(REPORT_DIR)/congestion.rpt \
  -verbose

# Timing on the global routes
estimate_parasitics -global_routing
write_summary 12_global_route_before

# Repair on the routes
# Changed nets are routed again at the end of the incremental session. Setup aims 5 ps
# further, for what detailed routing moves. The last pass of
# repair_design catches hold buffers that drive long wires. The test ports leave case
# analysis for the electrical repair, as behind the tree, so that their trees are timed.
set test_ports [get_ports {scan_en test_mode scan_in[*]}]
global_route -start_incremental
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORT_DIR)/congestion_repaired.rpt

estimate_parasitics -global_routing
check_placement -verbose
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/global_route_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/global_route_hold.rpt
report_clock_latency -corner slow -digits 1
report_clock_latency -corner fast -digits 1
write_summary 12_global_route

write_db $::env(BUILD_DIR)/12_global_route.odb
write_def $::env(BUILD_DIR)/12_global_route.def
