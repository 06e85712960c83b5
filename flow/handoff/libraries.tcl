# cell, checkpoint and partition libraries of one corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_corner [dict get {slow SS typical TT fast FF} $::env(HANDOFF_CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${library_corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(HANDOFF_TABLE_VIEWS)/bpu_table_$::env(HANDOFF_CORNER).lib
