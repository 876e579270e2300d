# Figures of a stage, one per line, to REPORT_DIR/STAGE.summary.rpt and the log
# Cells leave out taps and fill; utilization counts cells, taps and macros over the core.
proc write_summary {stage} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s_setup_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
    lappend lines [format "%s_setup_tns_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
    lappend lines [format "%s_hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
    lappend lines [format "%s_hold_tns_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
  }

  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $size}]
    } elseif {![$master isFiller]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  lappend lines "cells $cells"
  lappend lines [format "cell_area_um2 %.1f" $area]
  lappend lines [format "utilization_pct %.1f" [expr {100 * ($area + $tap_area + $macro_area) / $core_area}]]

  set handle [open $::env(REPORT_DIR)/$stage.summary.rpt w]
  puts $handle [join $lines "\n"]
  close $handle
  puts "Summary of $stage"
  puts [join $lines "\n"]
}
