source flow/scripts/bpu_table_report.tcl

# registers behind a clock gate: their clock net traced back through the tree's buffers meets a gate
proc behind_gate {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

# port registers: capture from a lookup, update, reset or scan input, or launch to an output; the
# strap cfg_untagged is left out, since it is tied beside the partition and loads merge registers
set port_registers {}
set inputs [get_ports {lk_* uq_* rst_n scan_in}]
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [$path_end pin]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_name [get_cells -of_objects $pin]] 1
  }
}
foreach path_end [find_timing_paths -to [get_ports -filter "direction == output"] -path_delay max -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  set pin [lindex [[$path_end path] pins] end]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_name [get_cells -of_objects $pin]] 1
  }
}

# late rising arrival at every register clock pin, slow corner, by group
set groups {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {![get_property $pin is_clock]} continue
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "fakeram_256x64"} continue
  set name [get_name $cell]
  set inst [$block findInst $name]
  set arrival [get_property $pin arrival_max_rise]
  if {[dict exists $port_registers $name]} {
    set group port
  } elseif {[behind_gate [[$inst findITerm CLK] getNet]]} {
    set group gated
  } else {
    set group other
  }
  dict lappend groups $group $arrival
}
foreach group {port gated other} {
  if {![dict exists $groups $group]} {
    puts "clock group $group: none"
    continue
  }
  set arrivals [dict get $groups $group]
  puts [format "clock group %-6s %5d registers, arrival min %.1f mean %.1f max %.1f ps" $group [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}
