set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)

# slow corner only
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(TABLE_VIEWS)/bpu_table_slow.lib

read_db $results/3_place.odb
read_sdc $::env(PROJECT_DIR)/constraints/bpu_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# hub cells, without taps, fill and the partitions
set cells 0
set registers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    incr registers
  }
}
puts "hub cells $cells, registers $registers"

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from [all_inputs] -digits 1
report_checks -path_delay max -to [all_outputs] -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
