# Synthesis of openbill_icd, run from tools.mk with its inputs in the environment

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set report_dir $::env(REPORT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# Libraries at the slow corner, all three thresholds; the first file sets the units (ps, fF)
set vt_tags {LVT RVT SLVT}
foreach vt $vt_tags {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF SIMPLE AO OA} {
    set found [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    read_liberty [lindex [lsort $found] 0]
  }
}

# Macros last, since their Liberty is in ns and pF
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, so flip-flops map to DFFHQN, which the scan swap turns
# into SDFH. Scan flops come only from that swap. Clock gates are only the ones that
# the RTL instantiates. The smallest drive strengths crowd the pins of M1 and M2.
set_dont_use {
  *DFFHQx4_ASAP7*
  *DFFLQ*_ASAP7*
  *DFFASRHQN*_ASAP7*
  *DHL*_ASAP7*
  *DLL*_ASAP7*
  *SDF*_ASAP7*
  *ICG*_ASAP7*
  *x1p*_ASAP7*
  *xp*_ASAP7*
}

# Layout estimate from the technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}

# Register mapping
# Registers keep their names and polarity, so that the netlist pairs with the RTL
# register by register and the scan swap finds a QN flop for every bit.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set file_list $::env(RTL_FILE_LIST)
set list_dir [file dirname [file normalize $file_list]]
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim [regsub {//.*$|#.*$} $line ""]]
  if {$line eq ""} continue
  # Relative paths count from the checkout, else from the list's folder
  if {[file pathtype $line] eq "relative" && ![file exists $line]} {
    set line [file join $list_dir $line]
  }
  lappend sources $line
}
close $handle

read_rtl -top $::env(TOP) -parameter BLOCKS_PER_CYCLE=$::env(BLOCKS_PER_CYCLE) {*}$sources
link_design

# Constraints of the functional mode
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FUNC_FILE)

synthesize

report_results > $report_dir/synth_results.rpt
report_cell_usage > $report_dir/synth_cells.rpt
report_design_area > $report_dir/synth_area.rpt
report_checks -path_count 20 -group_path_count 5 > $report_dir/synth_paths.rpt
report_self_check > $report_dir/synth_self_check.rpt

write_netlist $::env(NETLIST)
