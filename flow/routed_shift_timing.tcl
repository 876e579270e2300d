# Scan shift timing of a routed stage (TIMING_STAGE) on the parasitics that the stage extracted
# (TIMING_SPEF), in a session of its own so that the stage's database stays as it wrote it
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
set stage $::env(TIMING_STAGE)
read_db $::env(BUILD_DIR)/$stage.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

# The shift constraints alone, read once the parasitics are in, as the final timing reads them
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT_FILE)
set_propagated_clock [all_clocks]

set report $::env(REPORT_DIR)/${stage}_shift
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $report.setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $report.hold.rpt
write_summary ${stage}_shift
