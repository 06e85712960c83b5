set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(B0_TIMING_CORNER)
set library_corner [expr {$corner eq "slow" ? "SS" : "FF"}]

foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${library_corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(B0_TIMING_TABLE_VIEWS)/bpu_table_$corner.lib
read_db $::env(B0_TIMING_DATABASE)
read_spef $::env(B0_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc constraints/bpu_func_b0.sdc

# worst path of each port group, setup and hold
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    puts "FAIL no $delay path $args"
    exit 1
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list [get_property $path slack] $start $end]
}

set groups [list \
  request [list -from [get_ports {req_valid req_addr* req_id* req_wrap req_mask*}]] \
  prediction [list -to [get_ports {req_ready pred_*}]] \
  update [list -from [get_ports {upd_valid upd_addr* upd_id* upd_wrap upd_dir* upd_mask* upd_provider*}]] \
  update_ready [list -to [get_ports upd_ready]] \
  all {}]
foreach {name selection} $groups {
  foreach delay {max min} {
    lassign [worst $delay {*}$selection] slack start end
    puts [format "b0-timing %s %-12s %s %7.1f ps  %s -> %s" $corner $name [expr {$delay eq "max" ? "setup" : "hold "}] $slack $start $end]
  }
}
