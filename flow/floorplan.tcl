source $::env(FLOW_DIR)/libraries.tcl

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FUNC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Utilization of this netlist
# Flip-flops count at the size of their scan twin (SDFH), which the scan swap puts in after
# this stage, so that the figure holds for the scan netlist.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# Core and die
# The outline was fixed at RTL freeze (the specification's floorplan section derives it from
# the frozen netlist), so a later netlist changes the utilization, not the outline. Rows are
# 0.27 um and sites 0.054 um: 594 rows of 4,455 sites, with eight rows above and below the
# core for the pins and 60 sites at each side.
set die_width 247.05
set die_height 164.70
set margin_x 3.24
set margin_y 2.16
set core_width 240.57
set core_height 160.38
set rows [expr {int(round($core_height / 0.27))}]

set summary [list \
  [format "Floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area] \
  [format "Floorplan: core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height $rows $die_width $die_height \
    [expr {100 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]]
set handle [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $handle [join $summary "\n"]
close $handle
puts [join $summary "\n"]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Signals on M2 to M7, so nothing of the block reaches the chip's grid on M8 and M9
set_routing_layers -signal M2-M7 -clock M2-M7

write_db $::env(BUILD_DIR)/1_floorplan.odb
write_def $::env(BUILD_DIR)/1_floorplan.def
