source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/6_global_place.odb
read_sdc $::env(SDC_FUNC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Port buffers
# Every port that switches gets a buffer. The test ports are constant in the functional mode,
# which buffer_ports leaves out, so they get theirs one by one; the scan inputs and outputs get
# theirs once the chains are stitched after the clock tree.
buffer_ports
foreach port [get_ports {scan_en test_mode}] {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port]
}

# Electrical repair
# Slew, capacitance and fanout on the placed wires. The fanout limit also gives scan_en,
# which reaches every flop, a tree of buffers, since the functional mode holds it constant.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design

# Setup repair with ideal clocks
# Sizing and buffering on the placed wires, so that the paths that still miss afterwards are
# the ones that need a change of logic. Legalizing the first round's cells costs about 40 ps
# on the worst path, which a second round wins back. The clock tree stage repairs again with
# real clocks.
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
if {[llength [info procs write_failing_ends]]} {
  write_failing_ends $::env(REPORT_DIR)/placed_before_repair.failing.tsv
}
puts "Before repair: setup [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
foreach round {1 2} {
  repair_timing -setup
  detailed_placement
  estimate_parasitics -placement
  puts "Repair round $round: setup [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
}

# Mirroring and placement check
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD_DIR)/7_detail_place.odb
write_def $::env(BUILD_DIR)/7_detail_place.def
