# Technology, cells and macros, with Liberty at the slow corner (SS, 0.63 V, 100 C)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# Cells that repair may not add, as in synthesis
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
