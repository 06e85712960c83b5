lassign $argv result_dir uq_depth
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
file mkdir $result_dir

set_thread_count $::env(FLOW_THREADS)

# slow corner, three thresholds, macro last
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty $lib_dir/fakeram_256x64.lib

# flops without a scan twin stay out, so that every flop can be swapped for SDFH
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# registers as written, so that the register list is fixed before the outline
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# queue depth from the package, unless a depth is asked for
set defines {}
if {$uq_depth ne ""} {
  lappend defines -define BPU_UQ_DEPTH=$uq_depth
}
# partition sources, from a patched copy where TABLE_RTL_DIR names its folder
set rtl_dir rtl
if {[info exists ::env(TABLE_RTL_DIR)] && $::env(TABLE_RTL_DIR) ne ""} {
  set rtl_dir $::env(TABLE_RTL_DIR)
}
set rtl_files [list $rtl_dir/bpu_pkg.sv $rtl_dir/bpu_sram_bank.sv]
if {[file exists $rtl_dir/bpu_clock_gate.sv]} {
  lappend rtl_files $rtl_dir/bpu_clock_gate.sv
}
lappend rtl_files $rtl_dir/bpu_table*.sv
read_rtl -top bpu_table {*}$defines {*}$rtl_files
link_design bpu_table

# functional constraints, the released grade's unless TABLE_SYNTH_SDC names another
set sdc_file constraints/bpu_table_func.sdc
if {[info exists ::env(TABLE_SYNTH_SDC)] && $::env(TABLE_SYNTH_SDC) ne ""} {
  set sdc_file $::env(TABLE_SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $result_dir/stages
write_netlist $result_dir/bpu_table.v

report_cell_usage > $result_dir/cell_usage.rpt
report_design_area > $result_dir/area.rpt
report_checks -path_count 5 > $result_dir/timing.rpt
report_wns > $result_dir/wns.rpt
