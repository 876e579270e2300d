# Worst slack of each clock under one SDC (SLACK_SDC), in a fresh session on a netlist
# (SLACK_NETLIST) and its parasitics (SLACK_SPEF), as a user of the hand-off reads them
set corner_processes {slow SS typical TT fast FF}
source $::env(FLOW_DIR)/corners.tcl
read_verilog $::env(SLACK_NETLIST)
link_design openbill_icd
foreach corner [dict keys $corner_processes] {
  read_spef -corner $corner $::env(SLACK_SPEF)
}

# The committed SDC asks the helper for its reference only once the tree is built. The
# stand-alone one does not read this variable.
set ::clock_tree_built 1
puts "sdc start $::env(SLACK_SDC)"
read_sdc $::env(SLACK_SDC)
puts "sdc end"

# One line a corner, check and clock
set lines {}
foreach corner [dict keys $corner_processes] {
  foreach {check delay} {setup max hold min} {
    with_output_to_variable text {report_checks -corner $corner -path_delay $delay -format slack_only}
    foreach clock {clk axi_clk} {
      if {![regexp -line "^$clock\\s+(-?\[0-9.\]+)\\s*$" $text -> slack]} {
        error "no $check slack for $clock at the $corner corner"
      }
      lappend lines [format "%-8s %-6s %-8s %8.1f" $corner $check $clock $slack]
    }
  }
}

# Unconstrained endpoints and other gaps in the constraints
with_output_to_variable text {check_setup -verbose}
lappend lines [string trim $text]

set handle [open $::env(SLACK_REPORT) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
