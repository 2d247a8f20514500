# Shared settings and steps of the flow

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir build/lib
set vt_list {LVT RVT SLVT}
set corner_names {slow SS fast FF typical TT}
set site asap7sc7p5t
set row_height 0.27

# cells that synthesis and repair must not use
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4* DFFLQ* DHL* DLL*
}

proc liberty_files {corner} {
  global lib_dir vt_list
  set files {}
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]????.lib]
    }
  }
  return $files
}

proc macro_liberty {name} {
  return $::platform_dir/lib/NLDM/$name.lib
}

proc macro_lef {name} {
  return $::platform_dir/lef/$name.lef
}

# OpenROAD procedures, which synthesis does not use
source flow/openroad.tcl
