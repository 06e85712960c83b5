# Enable timing of the clock gates on a routed layout, at the slow corner with the sign-off's 5% derate
# and the constraints' uncertainty: each gate's setup at ENA against its own clock arrival, how much
# earlier that arrival is than its registers', and, in the partition, the setup of the registers that
# later gates would take (the slack a gate there would start from). Any gate whose enable setup falls
# below ENABLES_MARGIN_PS (default 0) fails the run.
foreach name {ENABLES_NETLIST ENABLES_SPEF ENABLES_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "enables: $name is not set or not a file"
    exit 1
  }
}
set top [expr {[info exists ::env(ENABLES_TOP)] ? $::env(ENABLES_TOP) : "bpu_table"}]
if {$top ni {bpu bpu_table}} {
  puts "enables: ENABLES_TOP is '$top', neither bpu nor bpu_table"
  exit 1
}
if {$top eq "bpu"} {
  foreach name {ENABLES_TABLE_NETLIST ENABLES_TABLE_SPEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
      puts "enables: $name is not set or not a file"
      exit 1
    }
  }
}
set margin [expr {[info exists ::env(ENABLES_MARGIN_PS)] ? $::env(ENABLES_MARGIN_PS) : 0.0}]
if {![string is double -strict $margin]} {
  puts "enables: ENABLES_MARGIN_PS is '$margin'"
  exit 1
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# the top with each partition's netlist and parasitics under its instance
if {$top eq "bpu"} {
  read_verilog $::env(ENABLES_TABLE_NETLIST)
}
read_verilog $::env(ENABLES_NETLIST)
link_design $top
read_spef $::env(ENABLES_SPEF)
if {$top eq "bpu"} {
  foreach table [get_cells -filter "ref_name == bpu_table" *] {
    read_spef -path [get_full_name $table] $::env(ENABLES_TABLE_SPEF)
  }
}

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(ENABLES_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc clock_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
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
# At the top only the hub's own gates are taken; the partitions' are checked at their level.
set gates [get_cells -filter "ref_name =~ ICG*" *]
if {[llength $gates] == 0} {
  puts "enables: no clock gate"
  exit 1
}
if {[info exists ::env(ENABLES_GATE_COUNT)] && [llength $gates] != $::env(ENABLES_GATE_COUNT)} {
  puts "enables: [llength $gates] clock gates, expected $::env(ENABLES_GATE_COUNT)"
  exit 1
}
puts [format "%-44s %9s %9s %9s %6s" gate "slack_ps" "gate_ps" "regs_ps" regs]
set worst 1e9
set worst_gate ""
set short {}
foreach gate $gates {
  set name [get_full_name $gate]
  set enable [get_pins $name/ENA]
  set paths [find_timing_paths -path_delay max -to $enable -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "enables: no path to $name/ENA"
    exit 1
  }
  set slack [get_property [lindex $paths 0] slack]
  set gate_arrival [clock_arrival $name/CLK]
  if {![string is double -strict $slack] || $gate_arrival eq ""} {
    puts "enables: $name has no clock arrival or no enable slack"
    exit 1
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_gate $name
  }
  if {$slack < $margin} {
    lappend short [list $name $slack]
  }
  set total 0.0
  set count 0
  foreach pin [clock_sinks $name/GCLK] {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set regs [expr {$count > 0 ? $total / $count : 0.0}]
  puts [format "%-44s %9.1f %9.1f %9.1f %6d" $name $slack $gate_arrival $regs $count]
}
puts [format "enables: worst gate enable slack %.1f ps at %s over %d gates" $worst $worst_gate [llength $gates]]

# registers that later gates would take, by their worst setup
if {$top eq "bpu_table"} {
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
}

if {[llength $short]} {
  set names [lmap entry [lrange [lsort -real -index 1 $short] 0 3] { lindex $entry 0 }]
  puts [format "enables: FAIL, %d of %d gates below %.1f ps, such as %s" [llength $short] [llength $gates] $margin [join $names {, }]]
  exit 1
}
puts [format "enables: PASS, every gate at %.1f ps or more" $margin]
