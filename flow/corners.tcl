# Technology, cells and macros at the slow and fast corners, for the stages from the clock tree on
# The slow corner (SS, 0.63 V, 100 C) times setup and the fast one (FF) hold; a script may add
# the typical one. The macros have only a typical view, which every corner reads, and the
# constraints derate it by 10%.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macro_names {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}

# Corners by name and process; a script may set its own list first
if {![info exists corner_processes]} {
  set corner_processes {slow SS fast FF}
}
define_corners {*}[dict keys $corner_processes]
foreach {corner process} $corner_processes {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]] 0]
    }
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Cells that repair may not add, as in synthesis and placement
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
