source $::env(FLOW_DIR)/corners.tcl
read_db $::env(FINISH_DB)

# Fill
# Every gap in the rows gets a filler of the threshold of the cells beside it, so the wells
# and implants run through, as the layout check asks.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Layout for sign-off and hand-off
# The DEF is what sign-off reads; the GDS is streamed from it.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $::env(BUILD_DIR)/final.v
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/final.lef

# Parasitics of the routed wires, one set for every corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
