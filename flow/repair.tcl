source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
read_db $::env(BUILD_DIR)/9_scan_stitch.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Constraints with the built tree
# Port budgets now count from the mean arrival at the port registers, so the constraints
# are read only once the clocks propagate.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC_FILE)
set_propagated_clock [all_clocks]
write_summary 10_repair_before

# Electrical repair behind the tree
# The test ports are constant in both modes, and the timer keeps no slew on the nets of a
# constant, so the scan enable tree is repaired with the test ports out of case analysis.
set test_ports [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports

# Setup and hold at both corners
# Setup is repaired first, then hold with a small margin for what routing and extraction
# move; global routing repairs hold again.
# The macro inputs need the most padding, since their views ask 50 ps of hold.
repair_timing -setup -setup_margin 5
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -corner slow -digits 1
report_clock_latency -corner fast -digits 1
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/repair_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/repair_hold.rpt
write_summary 10_repair

write_db $::env(BUILD_DIR)/10_repair.odb
write_def $::env(BUILD_DIR)/10_repair.def
