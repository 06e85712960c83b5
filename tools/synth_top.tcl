set result_dir [lindex $argv 0]
set table_lib [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
file mkdir $result_dir

if {[info exists ::env(SYNTH_TOP_THREADS)]} {
  set_thread_count $::env(SYNTH_TOP_THREADS)
} else {
  set_thread_count 8
}

# slow corner, three thresholds, macros last
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# The partition is a black box until its abstract exists, and its timing view after.
if {$table_lib ne ""} {
  read_liberty $table_lib
}

# flops without a scan twin stay out, so that every flop can be swapped for SDFH
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# registers as written, so that the register list is fixed before the outline
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top bpu -blackbox bpu_table {*}$rtl_files
link_design bpu

# functional constraints, the released ones unless a grade names its own
if {[info exists ::env(SYNTH_TOP_SDC)]} {
  set sdc_file $::env(SYNTH_TOP_SDC)
} else {
  set sdc_file constraints/bpu_func.sdc
}
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $result_dir/stages
write_netlist $result_dir/bpu.v

report_cell_usage > $result_dir/cell_usage.rpt
report_design_area > $result_dir/area.rpt
report_checks -path_count 5 > $result_dir/timing.rpt
report_wns > $result_dir/wns.rpt
