source $::env(FLOW_DIR)/libraries.tcl

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FUNC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Area to place
# Flip-flops count at the size of their scan twin (SDFH), which the scan swap puts in after
# this stage, so that the utilization below holds for the scan netlist.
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
# The core holds cells with their scan growth and the macros at 56%, in a 3:2 outline.
# Rows are 0.27 um and sites 0.054 um. The die keeps 2.16 um (eight rows) above and below
# the core for the pins, and is exactly 3:2, which leaves about 3.24 um at the sides.
# The first complete trial netlist at BLOCKS_PER_CYCLE = 2 (90,540 cells) had 14,263.1 um2
# of cells, and its 22,607 flops grew by 1,648.1 um2 as scan flops. With 3,134.5 um2 of macros
# that needed 34,010 um2 of core: 558 rows gave a core of 225.990 x 150.660 um (55.9%) in a
# die of 232.470 x 154.980 um. The figures of each run go to reports/floorplan.rpt.
set utilization 0.56
set row_height 0.27
set site_width 0.054
set core_target [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set rows [expr {int(ceil(sqrt($core_target / 1.5) / $row_height))}]
set rows [expr {$rows + $rows % 2}]
set core_height [expr {$rows * $row_height}]
set margin_y 2.16
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {round(1.5 * $die_height * 1000) / 1000.0}]
set sites [expr {int(round(1.5 * $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set margin_x [expr {floor(($die_width - $core_width) / 2 / $site_width) * $site_width}]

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
