source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/4_pdn.odb

# Scan flops
# Every DFFHQN becomes the SDFH of the same drive and threshold, which keeps D, CLK and QN.
# Scan enable goes to the scan_en port, whose buffer tree is built after global placement.
# Scan inputs stay open until the chains are stitched by location.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flip-flops"

# Supply pins of the new cells
global_connect

write_db $::env(BUILD_DIR)/5_scan_swap.odb
write_def $::env(BUILD_DIR)/5_scan_swap.def
