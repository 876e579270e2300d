source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
read_db $::env(BUILD_DIR)/12_global_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Constraints first, so that the router knows the clock nets and the late ones
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC_FILE)
set_propagated_clock [all_clocks]

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $::env(REPORT_DIR)/detail_route_drc.rpt \
  -verbose 1

# Checks of the wires
# The platform's technology LEF has no antenna rules, so the antenna check is expected to
# find nothing; it runs so that a later LEF with rules is seen. Markers are counted from
# the router's own report.
set antenna_nets [check_antennas -report_file $::env(REPORT_DIR)/detail_route_antenna.rpt]
set handle [open $::env(REPORT_DIR)/detail_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "Detailed route: $markers router markers, $antenna_nets antenna violations"

# Written before extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/13_detail_route.odb
write_def $::env(BUILD_DIR)/13_detail_route.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::env(BUILD_DIR)/13_detail_route.v

# Timing on the extracted wires
# Port budgets still count from the clock arrivals of the global routes; the final timing
# reads the constraints again on the extracted layout.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/13_detail_route.spef
read_spef $::env(BUILD_DIR)/13_detail_route.spef
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/detail_route_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/detail_route_hold.rpt
report_clock_latency -corner slow -digits 1
report_clock_latency -corner fast -digits 1
write_summary 13_detail_route

set handle [open $::env(REPORT_DIR)/13_detail_route.summary.rpt a]
puts $handle "router_markers $markers"
puts $handle "antenna_violations $antenna_nets"
close $handle
