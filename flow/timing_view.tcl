# Timing view of the routed block at one corner (VIEW_CORNER), in a session of its own:
# with several corners loaded, a view can take the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set corner_processes [dict create $corner [dict get {slow SS typical TT fast FF} $corner]]
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/final.spef

# The view's arcs start at the block's pins, so the constraints go without the driving
# cells that stand for the neighbours; each user gives its own.
set handle [open $::env(SDC_FUNC_FILE)]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $handle] ""]
close $handle
set view_sdc $::env(BUILD_DIR)/final_view_$corner.sdc
set handle [open $view_sdc w]
puts $handle $constraints
close $handle

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name openbill_icd_$corner $::env(BUILD_DIR)/final_$corner.lib
