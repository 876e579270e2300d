# Bad case for the floorplan check: the placed layout with fe_valid moved to the east edge
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(CASE_IN)

set die [[ord::get_db_block] getDieArea]
set east [ord::dbu_to_microns [$die xMax]]
set middle [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
place_pin -pin_name fe_valid -layer M4 -location [list $east $middle] -force_to_die_boundary

write_db $::env(CASE_OUT)
