# the routed A0 top timed against the B0 port budgets, one corner a session
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(B0_CORNER)
set library_corner [expr {$corner eq "slow" ? "SS" : "FF"}]
set work_dir $::env(B0_WORK_DIR)
file mkdir $work_dir

# B0 budgets: request inputs 470 ps, prediction outputs 520 ps
set source [open constraints/bpu_func.sdc]
set text [read $source]
close $source
set edits 0
incr edits [regsub {(-max) 400 (\$request_inputs)} $text {\1 470 \2} text]
incr edits [regsub {(-max) 420 (\$prediction_outputs)} $text {\1 520 \2} text]
if {$edits != 2} {
  puts "FAIL the A0 budgets were not found in constraints/bpu_func.sdc"
  exit 1
}
set sdc_file $work_dir/bpu_func_b0.sdc
set target [open $sdc_file w]
puts -nonewline $target $text
close $target

foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${library_corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(B0_TABLE_VIEWS)/bpu_table_$corner.lib
read_db $::env(B0_DATABASE)
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(B0_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -from [get_ports {req_valid req_addr* req_id* req_wrap req_mask*}] -format end -digits 1 -group_path_count 3
report_checks -path_delay max -to [get_ports {req_ready pred_*}] -format end -digits 1 -group_path_count 3
report_checks -path_delay min -format end -digits 1 -group_path_count 3

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "b0 %s setup %.1f ps hold %.1f ps" $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
  puts "FAIL B0 budgets at the $corner corner"
  exit 1
}
