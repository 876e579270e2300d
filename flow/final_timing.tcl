# Timing of the finished layout in one mode (TIMING_MODE), on its extracted parasitics
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/summary.tcl
read_db $::env(BUILD_DIR)/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}

set mode $::env(TIMING_MODE)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT_FILE) : $::env(SDC_FUNC_FILE)}]
set_propagated_clock [all_clocks]

set report $::env(REPORT_DIR)/final_timing_$mode
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report.setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $report.hold.rpt
report_checks -corner slow -path_delay min -group_path_count 5 -digits 1 > $report.hold_slow.rpt
check_setup -verbose > $report.check_setup.rpt
write_summary final_timing_$mode

# Slew and load limits
# The timer keeps no slew on the nets of a constant, so the test ports leave case analysis
# for this report, which then covers the scan enable tree too.
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1 > $report.limits.rpt
set handle [open $report.limits.rpt]
set over [regexp -all {VIOLATED} [read $handle]]
close $handle
set handle [open $::env(REPORT_DIR)/final_timing_$mode.summary.rpt a]
puts $handle "limit_violations $over"
close $handle
