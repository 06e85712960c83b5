set result_dir [lindex $argv 0]
set top [lindex $argv 1]
set sdc_file [lindex $argv 2]
set cells [lindex $argv 3]
set rtl_files [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $result_dir
set_thread_count 1

# the spare types alone, at the slow corner
read_liberty [list \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz]
set_dont_use *
unset_dont_use $cells
set_port_buffer -none

read_rtl -top $top $rtl_files
link_design $top
read_sdc $sdc_file

synthesize
write_netlist $result_dir/$top.v
report_cell_usage > $result_dir/cell_usage.rpt
report_checks -path_count 5 > $result_dir/timing.rpt
