source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/2_macros.odb

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# West, middle: front end and transmit symbols, from the abutting DSP block
set_io_pin_constraint -pin_names [get_ports {fe_* tx_*}] \
  -region left:[expr {0.40 * $height}]-[expr {0.60 * $height}]

# East: PCS stream
set_io_pin_constraint -pin_names [get_ports {pcs_*}] \
  -region right:[expr {0.25 * $height}]-[expr {0.75 * $height}]

# North: clocks and resets in the centre, AXI to the west of them
set_io_pin_constraint -pin_names [get_ports {clk rst_n axi_clk axi_rst_n}] \
  -region top:[expr {0.48 * $width}]-[expr {0.52 * $width}]
set_io_pin_constraint -pin_names [get_ports {s_axi_*}] \
  -region top:[expr {0.15 * $width}]-[expr {0.46 * $width}]

# South: test
# Chain i takes the i-th sixteenth of the south edge for its scan_in and scan_out, since the
# chains are stitched in columns from west to east. Enable and test mode sit in the middle.
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_left}]
for {set chain 0} {$chain < 16} {incr chain} {
  set x [expr {$core_left + ($chain + 0.5) * $core_width / 16}]
  place_pin -pin_name scan_in\[$chain\] -layer M5 -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer M5 -location [list [expr {$x + 1.0}] 0] -force_to_die_boundary
}
place_pin -pin_name scan_en -layer M5 -location [list [expr {$core_left + 0.5 * $core_width + 3.0}] 0] -force_to_die_boundary
place_pin -pin_name test_mode -layer M5 -location [list [expr {$core_left + 0.5 * $core_width + 4.0}] 0] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5

write_db $::env(BUILD_DIR)/3_pins.odb
write_def $::env(BUILD_DIR)/3_pins.def
