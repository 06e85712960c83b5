# Enable timing of the partition's clock gates on a routed layout, at the slow corner with the
# sign-off's 5% derate and the constraints' uncertainty: each gate's setup at ENA against its own clock
# arrival, how much earlier that arrival is than its registers', and the setup of the registers that
# later gates would take (the slack a gate there would start from). A report for the run records.
foreach name {ENABLES_NETLIST ENABLES_SPEF ENABLES_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "enables: $name is not set or not a file"
    exit 1
  }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_verilog $::env(ENABLES_NETLIST)
link_design bpu_table
read_spef $::env(ENABLES_SPEF)
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(ENABLES_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc clock_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq ""} {
    return 0.0
  }
  return $arrival
}

# clock pins behind a clock pin, through buffers and inverters
proc clock_sinks {driver} {
  set sinks {}
  set net [get_nets -of_objects [get_pins $driver]]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match {BUF*} [get_property $cell ref_name]] || [string match {INV*} [get_property $cell ref_name]]} {
      lappend sinks {*}[clock_sinks [get_full_name $cell]/Y]
    } else {
      lappend sinks [get_full_name $load]
    }
  }
  return $sinks
}

# gates: enable slack and how far the gate's clock leads its registers'
set gates [get_cells -filter "ref_name =~ ICG*" *]
if {[llength $gates] == 0} {
  puts "enables: no clock gate"
  exit 1
}
puts [format "%-44s %9s %9s %9s %6s" gate "slack_ps" "gate_ps" "regs_ps" regs]
set worst 1e9
foreach gate $gates {
  set name [get_full_name $gate]
  set enable [get_pins $name/ENA]
  set paths [find_timing_paths -path_delay max -to $enable -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "enables: no path to $name/ENA"
    exit 1
  }
  set slack [expr {[get_property [lindex $paths 0] slack]}]
  set worst [expr {min($worst, $slack)}]
  set gate_arrival [clock_arrival $name/CLK]
  set total 0.0
  set count 0
  foreach pin [clock_sinks $name/GCLK] {
    set total [expr {$total + [clock_arrival $pin]}]
    incr count
  }
  set regs [expr {$count > 0 ? $total / $count : 0.0}]
  puts [format "%-44s %9.1f %9.1f %9.1f %6d" $name $slack $gate_arrival $regs $count]
}
puts [format "enables: worst gate enable slack %.1f ps over %d gates" $worst [llength $gates]]

# registers that later gates would take, by their worst setup
foreach group {u_merge.merge_set u_merge.merge_bank u_merge.fill_op u_merge.fill_select u_merge.fill_bank
    u_lookup.bypass_entry_q op_q u_lookup.tag_q} {
  set flops [get_cells -quiet "$group*"]
  if {[llength $flops] == 0} {
    puts [format "group %-28s no registers" $group]
    continue
  }
  set paths [find_timing_paths -path_delay max -to [get_pins -of_objects $flops -filter "direction == input"] \
    -group_path_count 1 -sort_by_slack]
  set slack [expr {[get_property [lindex $paths 0] slack]}]
  puts [format "group %-28s %4d registers, worst setup %7.1f ps" $group [llength $flops] $slack]
}
