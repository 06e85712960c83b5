set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corner $::env(CHECK_CLOCKS_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
set mode [expr {[info exists ::env(CHECK_CLOCKS_MODE)] ? $::env(CHECK_CLOCKS_MODE) : "func"}]
if {$mode ni {func shift}} {
  puts "clocks: no mode '$mode'"
  exit 1
}
set shift_check [expr {[info exists ::env(CHECK_CLOCKS_SHIFT)] ? $::env(CHECK_CLOCKS_SHIFT) : "slew"}]
if {$shift_check ni {slew full}} {
  puts "clocks: CHECK_CLOCKS_SHIFT is '$shift_check', neither slew nor full"
  exit 1
}
set misses 0

proc report {target figure limit passed} {
  global misses
  puts [format "%-20s %-44s %-30s %s" $target $figure $limit [expr {$passed eq "" ? "" : ($passed ? "PASS" : "FAIL")}]]
  if {$passed eq "0"} {
    incr misses
  }
}

# one corner a session, so that no arrival mixes corners
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
if {[info exists ::env(CHECK_CLOCKS_TABLE_VIEWS)]} {
  read_liberty $::env(CHECK_CLOCKS_TABLE_VIEWS)/bpu_table_$corner.lib
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
if {[info exists ::env(CHECK_CLOCKS_TABLE_VIEWS)]} {
  read_lef $::env(CHECK_CLOCKS_TABLE_VIEWS)/bpu_table.lef
}
read_def $::env(CHECK_CLOCKS_DEF)

# the mode's constraints with the built tree, as the sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(CHECK_CLOCKS_SDC)
set_propagated_clock [all_clocks]

# Clock-path slew limits are read back from the constraints as the timer holds them, so that any form
# of set_max_transition -clock_path is found.
set written [file rootname $::env(CHECK_CLOCKS_SPEF)]_${mode}_$corner.sdc
write_sdc -no_timestamp $written
set source [open $written]
set written_lines [split [string map [list "\\\n" ""] [read $source]] \n]
close $source
set slew_limits {}
foreach line $written_lines {
  if {![string match "set_max_transition *" $line] || ![string match "* -clock_path *" $line]} continue
  if {![regexp {^set_max_transition (-?[0-9.]+) .*\[get_clocks \{([^\}]+)\}\]$} $line -> limit clocks] &&
      ![regexp {^set_max_transition .*-clock_path (-?[0-9.]+) .*\[get_clocks \{([^\}]+)\}\]$} $line -> limit clocks]} {
    puts "clocks: unparsed clock-path slew limit: $line"
    exit 1
  }
  foreach clock $clocks {
    if {![dict exists $slew_limits $clock] || $limit < [dict get $slew_limits $clock]} {
      dict set slew_limits $clock $limit
    }
  }
}

# The shift mode has the functional tree, so only a slew limit of its own is checked there. A level with
# gated registers (CHECK_CLOCKS_SHIFT=full) is checked in full in shift, with the SDC's holds.
if {$mode eq "shift" && [dict size $slew_limits] == 0 && $shift_check eq "slew"} {
  puts "clocks in the shift mode at the $corner corner: no clock-path slew limit in $::env(CHECK_CLOCKS_SDC)"
  exit 0
}

# parasitics extracted from the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(CHECK_CLOCKS_SPEF)
read_spef $::env(CHECK_CLOCKS_SPEF)

set level [[ord::get_db_block] getName]

# In a full shift check the SDC must hold every scan flop's SE pin at 1, at the port or on the pins;
# spare flops keep their tied inputs
if {$mode eq "shift" && $shift_check eq "full"} {
  set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF* && name !~ spare_*" *] -filter "lib_pin_name == SE"]
  if {[llength $scan_enables] == 0} {
    puts "clocks: no scan flop in $level"
    exit 1
  }
  set shifting 0
  foreach pin $scan_enables {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      incr shifting
    }
  }
  if {$shifting != [llength $scan_enables]} {
    puts "clocks: $::env(CHECK_CLOCKS_SDC) holds [expr {[llength $scan_enables] - $shifting}] of [llength $scan_enables] scan flop SE pins at other than 1"
    exit 1
  }
  set port_value [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
  puts "scan_en at 1 on [llength $scan_enables] scan flop SE pins, [expr {$port_value eq "1" ? "held at the port" : "free at the port"}]"
}

# clock-path slew: every pin of each limited clock's tree, from its port through buffers, inverters and
# gates to the clock pins
proc clock_tree_pins {clock} {
  set pins {}
  set nets {}
  foreach source [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend nets [get_nets [[$bterm getNet] getName]]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend pins $load
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      set input [get_property $load lib_pin_name]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[string match ICG* $master] && $input eq "CLK"} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
      } else {
        continue
      }
      lappend pins $output
      lappend nets [get_nets -of_objects $output]
    }
  }
  return $pins
}

if {[dict size $slew_limits] == 0} {
  report "clock slew" "no clock-path limit in the constraints" "" ""
  foreach clock [all_clocks] {
    set worst 0
    set worst_pin ""
    set pins [clock_tree_pins $clock]
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    report "clock slew [get_name $clock]" [format "max %.1f over %d pins" $worst [llength $pins]] "figure ($mode)" ""
    puts "  worst: $worst_pin"
  }
}
dict for {clock limit} $slew_limits {
  set pins [clock_tree_pins [get_clocks $clock]]
  if {![llength $pins]} {
    report "clock slew $clock" "no pin in the tree" [format "at most %.1f" $limit] 0
    continue
  }
  set worst 0
  set worst_pin ""
  set over {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      lappend over [format "%s %.1f" [get_full_name $pin] $slew]
    }
  }
  report "clock slew $clock" [format "max %.1f over %d pins, %d over" $worst [llength $pins] [llength $over]] [format "at most %.1f (%s)" $limit $mode] [expr {[llength $over] == 0}]
  puts "  worst: $worst_pin"
  foreach finding [lrange $over 0 9] {
    puts "  over: $finding"
  }
}

if {$mode eq "shift" && $shift_check eq "slew"} {
  if {$misses} {
    puts "clocks of $level in the shift mode at $corner: $misses missed"
    exit 1
  }
  puts "clocks of $level in the shift mode at $corner: all met"
  exit 0
}

set title [expr {$mode eq "shift" ? "clocks of $level in the shift mode at $corner" : "clocks of $level at $corner"}]
puts "clocks of $level at the $corner corner[expr {$mode eq "shift" ? " in the shift mode" : ""}], late rising arrivals with the SDC's derates, in ps"

# clock pins by kind: register, bank (table SRAM or checkpoint macro), partition
set registers {}
set banks {}
set partitions {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set arrival [get_property $pin arrival_max_rise]
  if {$cell in {fakeram_256x64 fakeregfile_64x64}} {
    dict set banks [get_full_name $pin] $arrival
  } elseif {$cell eq "bpu_table"} {
    dict set partitions [get_full_name $pin] $arrival
  } else {
    dict set registers [get_name [get_cells -of_objects $pin]] $arrival
  }
}
if {[dict size $registers] == 0} {
  report insertion "no registers" "" 0
  exit 1
}

# every register and bank must see its clock
set unclocked {}
foreach kind {registers banks} {
  dict for {name arrival} [set $kind] {
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked $name
      dict unset $kind $name
    }
  }
}
if {[llength $unclocked]} {
  report arrivals "[llength $unclocked] clock pins without one" "every register and bank" 0
  puts "  such as [lrange $unclocked 0 4]"
  if {[dict size $registers] == 0} {
    puts "$title: no register with an arrival"
    exit 1
  }
}
set arrivals [dict values $registers]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# The slow-corner limit keeps the uncommon part of the tree small under the 5% derate.
set insertion_limit 350.0
report insertion [format "min %.1f mean %.1f max %.1f over %d registers" $earliest $mean $latest [llength $arrivals]] \
  [expr {$corner eq "slow" ? "max under 350" : "figure"}] [expr {$corner eq "slow" ? $latest < $insertion_limit : ""}]
report skew [format "%.1f" [expr {$latest - $earliest}]] "figure" ""

# The window of the port registers and the banks is 5% of the core clock's period, the sign-off's.
set period [get_property [get_clocks clk] period]
set window [expr {0.05 * $period}]

# port registers: capture from an input or launch to an output, clock ports aside
set clock_ports [get_ports [lsort -unique [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]]
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[lsearch -exact [lmap clock_port $clock_ports { get_full_name $clock_port }] [get_full_name $port]] < 0} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [$path_end pin]
  if {[get_property $pin is_port]} continue
  set name [get_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $name]} {
    dict set port_registers $name [dict get $registers $name]
  }
}
foreach path_end [find_timing_paths -to [get_ports -filter "direction == output"] -path_delay max -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  set pin [lindex [[$path_end path] pins] end]
  if {[get_property $pin is_port]} continue
  set name [get_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $name]} {
    dict set port_registers $name [dict get $registers $name]
  }
}
set spread 0
foreach {name arrival} $port_registers {
  if {abs($arrival - $mean) > $spread} {
    set spread [expr {abs($arrival - $mean)}]
    set farthest $name
  }
}
# The sign-off's clocks check judges this at each level alone, so it is a figure here.
report "port registers" [format "%d, farthest %.1f from the mean" [dict size $port_registers] $spread] [format "figure (sign-off: %.2f)" $window] ""
if {[dict size $port_registers]} {
  puts "  farthest: $farthest at [format %.1f [dict get $port_registers $farthest]]"
}

# banks: each clock pin against the register mean, and the gate that drives it
# A bank is balanced when its pin lies within the window of the port registers, since its address
# comes from registers and its data goes to them in the next cycle.
proc clock_gate {pin} {
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_full_name $cell]
    }
    if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}
set unbalanced 0
set ungated 0
foreach {name arrival} $banks {
  set gate [clock_gate [get_pins $name]]
  set offset [expr {$arrival - $mean}]
  if {abs($offset) > $window} {
    incr unbalanced
  }
  if {$gate eq ""} {
    incr ungated
    set gate_figure "no clock gate"
  } else {
    set gate_figure [format "gate %s at %.1f" $gate [get_property [get_pins $gate/CLK] arrival_max_rise]]
  }
  puts [format "  %-44s %7.1f %+7.1f  %s" $name $arrival $offset $gate_figure]
}
if {[dict size $banks]} {
  set bank_arrivals [dict values $banks]
  set bank_spread [expr {[tcl::mathfunc::max {*}$bank_arrivals] - [tcl::mathfunc::min {*}$bank_arrivals]}]
  report banks [format "%d pins, %d off the mean, %d ungated, spread %.1f" [dict size $banks] $unbalanced $ungated $bank_spread] [format "within %.2f of the mean, gated" $window] [expr {$unbalanced == 0 && $ungated == 0}]
}

# partitions: the pin arrival, to which the partition's own insertion adds
foreach {name arrival} $partitions {
  puts [format "  %-44s %7.1f %+7.1f" $name $arrival [expr {$arrival - $mean}]]
}
if {[dict size $partitions]} {
  report partitions "[dict size $partitions] clock pins" "figure, see flat timing" ""
}

if {$misses} {
  puts "$title: $misses missed"
  exit 1
}
puts "$title: all met"
