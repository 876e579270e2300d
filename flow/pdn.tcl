source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/3_pins.odb

# Well taps
# A tap every 25 um in each row keeps every cell well inside the kit's 30 um from a tap.
# Rows keep the macros' halo of 1.08 um.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# M1 and M2 rails on every row pair, M5 and M6 straps every 5.4 um, and M7 straps every
# 2.7 um running north to south, centred on the core, which are the block's supply pins.
# The chip's M8 straps cross these every 20 um. The M5 to M7 straps pass over the macros,
# which block M1 to M4 only. Between two feed rows the current runs along the M7 straps,
# and M7 is held to 0.64 um of width, so the pitch sets the drop: at 5.4 um the check-node
# memories on the north edge, fed from one side, still dropped 2.3% at the slow corner.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [expr {[$core xMax] - [$core xMin]}]]
set pair_width [expr {2 * 0.544 + 0.48}]
set strap_offset [expr {round(500 * fmod($core_width - $pair_width, 2.7)) / 1000.0}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 2.7 -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the stock pitch stand closer than the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Macro grids
# The macros' supply pins are M4 bars along their length, 0.096 um wide. On the macros that
# stand upright (west and east pin edges) M5 straps of their own cross the bars every 0.54 um
# for each rail, wide enough for several cuts at each crossing, and reach the core's M6 straps.
# The core's M5 straps alone gave each bar one or two single cuts, and each memory, which
# draws several milliwatts, dropped 40 to 60 mV behind them. On the turned ones the bars run
# north to south beside the M5 straps, so the M6 straps reach down to them through M5.
define_pdn_grid -name macros_upright -macro -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_stripe -grid macros_upright -layer M5 -width 0.408 -spacing 0.132 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros_upright -layers {M4 M5}
add_pdn_connect -grid macros_upright -layers {M5 M6}
define_pdn_grid -name macros_turned -macro -orient {R90 R270 MXR90 MYR90} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid macros_turned -layers {M4 M6}

pdngen

write_db $::env(BUILD_DIR)/4_pdn.odb
write_def $::env(BUILD_DIR)/4_pdn.def
