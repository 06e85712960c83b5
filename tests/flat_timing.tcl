# settings of the make target
foreach name {FLAT_CORNER FLAT_MODE FLAT_TOP FLAT_SDC FLAT_TABLE_NETLIST FLAT_TABLE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat timing: $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set sdc $::env(FLAT_SDC)
set table_netlist $::env(FLAT_TABLE_NETLIST)
set table_spef $::env(FLAT_TABLE_SPEF)
if {![dict exists {slow SS fast FF} $corner] || ![dict exists {func 0 shift 1} $mode]} {
  puts "flat timing: no corner '$corner' or no mode '$mode'"
  exit 1
}
set every_clock_pin [expr {[info exists ::env(FLAT_EVERY_CLOCK_PIN)] && $::env(FLAT_EVERY_CLOCK_PIN) eq "1"}]

# every input must exist before the first is read
set inputs [list $sdc $table_netlist $table_spef]
if {$top eq "bpu"} {
  set top_netlist $::env(FLAT_TOP_NETLIST)
  set top_spef $::env(FLAT_TOP_SPEF)
  lappend inputs $top_netlist $top_spef
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "flat timing: no file $file"
    exit 1
  }
}

# one corner a session, macros by their Liberty and the partitions by their netlists
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_verilog $table_netlist
if {$top eq "bpu"} {
  read_verilog $top_netlist
}
link_design $top

# parasitics of each level, the partitions' under their instance
if {$top eq "bpu"} {
  read_spef $top_spef
  set tables [get_cells -filter "ref_name == bpu_table" *]
  if {[llength $tables] == 0} {
    puts "flat timing: no bpu_table instance in $top_netlist"
    exit 1
  }
  foreach table $tables {
    read_spef -path [get_full_name $table] $table_spef
  }
  set boundary [get_pins -of_objects $tables]
} else {
  read_spef $table_spef
  set boundary [get_ports *]
}

# A driver without parasitics is accepted only where nothing else is on its net (a spare adder carry,
# an unread macro bit, a tie cell left over). A partly annotated driver always fails. Parasitics of
# another layout leave such nets behind.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts {}
set bare {unannotated {} {partially unannotated} {}}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend bare $section $name
  } elseif {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} {
    continue
  } elseif {$line ne ""} {
    puts "flat timing: unparsed line of the parasitic annotation: $line"
    exit 1
  }
}
dict for {section names} $bare {
  if {![dict exists $counts $section] || [llength $names] != [dict get $counts $section]} {
    puts "flat timing: the parasitic annotation's count of $section drivers is missing or differs from its list"
    exit 1
  }
}
set loaded [dict get $bare {partially unannotated}]
foreach name [dict get $bare unannotated] {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [sta::get_port_pin [get_ports $name]]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
puts "parasitics: [dict get $counts unannotated] drivers without and [dict get $counts {partially unannotated}] partly,\
  [llength $loaded] with a load"
if {[llength $loaded] > 0} {
  puts "flat timing: loaded nets without parasitics, such as [lrange $loaded 0 4]"
  puts "flat timing of $top in $mode at $corner: FAIL"
  exit 1
}

# the mode's constraints with the built tree
# The functional SDC leaves scan_en free for the flow when SCAN_EN_FREE is set. Sign-off holds it at 0,
# so the setting is dropped here in case the calling make exports it.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# the constraints must be the mode's: scan_en at 0 in func, and at 1 on every scan flop's SE pin in shift,
# at the port or on the pins themselves; spare flops keep their tied inputs
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF* && name !~ spare_*" *]
set scan_enables [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"]
if {$mode eq "func"} {
  set scan_enable [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
  if {$scan_enable ne "0"} {
    puts "flat timing: $sdc holds scan_en at '$scan_enable', which is not the func mode"
    exit 1
  }
} else {
  if {[llength $scan_enables] == 0} {
    puts "flat timing: no scan flop in $top"
    exit 1
  }
  set shifting 0
  foreach pin $scan_enables {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      incr shifting
    }
  }
  if {$shifting != [llength $scan_enables]} {
    puts "flat timing: $sdc holds [expr {[llength $scan_enables] - $shifting}] of [llength $scan_enables] scan flop SE pins at other than 1 in shift"
    exit 1
  }
  set port_value [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
  puts "scan_en: 1 on [llength $scan_enables] scan flop SE pins, [expr {$port_value eq "1" ? "held at the port" : "free at the port"}]"
}

# every register clock pin must see its clock
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "clock pins: [llength $clock_pins], [llength $unclocked] without an arrival"
if {$every_clock_pin && [llength $unclocked] > 0} {
  puts "flat timing: register clock pins without an arrival, such as [lrange $unclocked 0 4]"
}

puts "flat timing of $top in the $mode mode at the $corner corner, in ps"
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_paths [find_timing_paths -path_delay max -through $boundary]
set hold_paths [find_timing_paths -path_delay min -through $boundary]
foreach figure [list $setup_wns $hold_wns] {
  if {![string is double -strict $figure] || abs($figure) > 1e6} {
    puts "flat timing: no timed path, worst slack '$figure'"
    exit 1
  }
}
if {[llength $setup_paths] == 0 || [llength $hold_paths] == 0} {
  puts "flat timing: no timed path through the partition boundary"
  exit 1
}
puts [format "setup wns %.1f tns %.1f" $setup_wns [total_negative_slack -max]]
puts [format "hold wns %.1f tns %.1f" $hold_wns [total_negative_slack -min]]

# worst paths across the partition boundary
report_checks -path_delay max -through $boundary -group_path_count 10 -format end
report_checks -path_delay min -through $boundary -group_path_count 10 -format end
report_checks -path_delay max -through $boundary -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through $boundary -fields {slew cap fanout} -digits 1

if {$setup_wns < 0 || $hold_wns < 0 || ($every_clock_pin && [llength $unclocked] > 0)} {
  puts "flat timing of $top in $mode at $corner: FAIL"
  exit 1
}
puts "flat timing of $top in $mode at $corner: PASS"
