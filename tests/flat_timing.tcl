set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(FLAT_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
set top $::env(FLAT_TOP)
set table_netlist $::env(FLAT_TABLE_NETLIST)
set table_spef $::env(FLAT_TABLE_SPEF)

# one corner a session, macros by their Liberty and the partitions by their netlists
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_verilog $table_netlist
if {$top eq "bpu"} {
  read_verilog $::env(FLAT_TOP_NETLIST)
}
link_design $top

# parasitics of each level, the partitions' under their instance
if {$top eq "bpu"} {
  read_spef $::env(FLAT_TOP_SPEF)
  set tables [get_cells -filter "ref_name == bpu_table" *]
  foreach table $tables {
    read_spef -path [get_full_name $table] $table_spef
  }
  set boundary [get_pins -of_objects $tables]
} else {
  read_spef $table_spef
  set boundary [get_ports *]
}

# the level's functional constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

puts "flat timing of $top at the $corner corner, in ps"
report_parasitic_annotation
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
puts [format "setup wns %.1f tns %.1f" $setup_wns [total_negative_slack -max]]
puts [format "hold wns %.1f tns %.1f" $hold_wns [total_negative_slack -min]]

# worst paths across the partition boundary
report_checks -path_delay max -through $boundary -group_path_count 10 -format end
report_checks -path_delay min -through $boundary -group_path_count 10 -format end
report_checks -path_delay max -through $boundary -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through $boundary -fields {slew cap fanout} -digits 1

if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat timing of $top at $corner: FAIL"
  exit 1
}
puts "flat timing of $top at $corner: PASS"
