source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/5_scan_swap.odb
read_sdc $::env(SDC_FUNC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Buffer trees of synthesis go, since repair rebuilds them on the placed wires
remove_buffers

# Global placement
# Timing-driven, with routability, at a density a little above the 56% start so that the
# logic stays compact around its macros.
global_placement \
  -timing_driven \
  -routability_driven \
  -density 0.62 \
  -pad_left 1 \
  -pad_right 1

write_db $::env(BUILD_DIR)/6_global_place.odb
write_def $::env(BUILD_DIR)/6_global_place.def
