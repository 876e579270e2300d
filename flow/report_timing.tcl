source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/7_detail_place.odb

# Timing of the placed design at the slow corner, in one mode, before the clock tree
set mode $::env(TIMING_MODE)
read_sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT_FILE) : $::env(SDC_FUNC_FILE)}]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT_DIR)/placed_timing_$mode
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.rpt
check_setup -verbose > $report.check_setup.rpt

set handle [open $report.summary.rpt w]
puts $handle "mode $mode"
puts $handle "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $handle "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $handle "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $handle "hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $handle

# Tight paths by unit, where the tool gives a table of them
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
if {[llength [info procs report_tight_units]]} {
  report_tight_units $report
}
