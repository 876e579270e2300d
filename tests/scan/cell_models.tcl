# Cell models for the scan shift simulation, from the slow-corner Liberty
# The kit's own models use primitives that the simulator cannot take.
yosys -import

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set clock_gates {}

foreach vt {LVT RVT SLVT} {
  set sequential $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty -ignore_miss_func $sequential
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty -ignore_miss_func [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }

  set handle [open $sequential]
  foreach {match name} [regexp -all -inline {cell\s*\(\s*(ICG\w+)\s*\)} [read $handle]] {
    lappend clock_gates $name
  }
  close $handle
}

# Macros keep their ports only; shift mode never reads them
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty -lib $lib_dir/$macro.lib
}

write_verilog -noattr $::env(CELL_MODELS)
write_verilog -noattr -blackboxes $::env(MACRO_MODELS)

# Clock gates
# Liberty gives their latch as a clock-gating group, which read_liberty leaves out.
set handle [open $::env(CELL_MODELS) a]
foreach name $clock_gates {
  puts $handle "module $name (input CLK, input ENA, input SE, output GCLK);"
  puts $handle "  reg enable;"
  puts $handle "  always @(CLK or ENA or SE)"
  puts $handle "    if (!CLK)"
  puts $handle "      enable = ENA | SE;"
  puts $handle "  assign GCLK = CLK & enable;"
  puts $handle "endmodule"
}
close $handle
