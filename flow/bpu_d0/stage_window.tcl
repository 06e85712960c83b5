# the clock-alignment window's terms of a saved stage, each corner written as a path-class log that
# tests/check_window.tcl reads, and the clock arrivals that the trees are balanced on
source $::env(GRADE_FLOW_DIR)/load_stage.tcl
source $::env(RELEASED_FLOW_DIR)/clock_pads.tcl
source [file dirname [info script]]/clock_gates.tcl

foreach corner {slow fast} {
  set log [open $::env(WINDOW_LOG_DIR)/$::env(WINDOW_NAME)_$corner.log w]
  puts $log "window terms of $stage at the $corner corner, in ps"
  foreach {name from to} {axi_to_core axi_clk clk core_to_axi clk axi_clk} {
    set line [format "class %-20s" $name]
    set worst ""
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack \
        -from [get_clocks $from] -to [get_clocks $to]]
      if {[llength $paths] == 0} {
        error "no $delay path from $from to $to at the $corner corner"
      }
      set path [lindex $paths 0]
      append line [format "  %s %7.1f" [dict get {max setup min hold} $delay] [get_property $path slack]]
      if {$delay eq "min"} {
        set worst "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      }
    }
    puts $log "$line  ($worst)"
    puts "$corner $line  ($worst)"
  }
  close $log
}

# clock arrival at the slow corner: ungated and gated hub registers, the register interface's, the
# partitions' clock pins
set ::clock_scene slow
proc spread {times} {
  list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}
foreach clock {clk axi_clk} {
  set free {}
  set gated {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [$pin instance]
    if {![standard_register $cell]} continue
    set arrival [clock_arrival [get_full_name $pin] $clock]
    if {[behind_clock_gate $pin]} {
      lappend gated $arrival
    } else {
      lappend free $arrival
    }
  }
  puts [format "clock %s ungated registers %d, mean %.1f, %.1f to %.1f ps" $clock {*}[spread $free]]
  if {[llength $gated]} {
    puts [format "clock %s gated registers %d, mean %.1f, %.1f to %.1f ps" $clock {*}[spread $gated]]
  }
}
set pins [lmap pin [get_pins u_table*/clk] {clock_arrival [get_full_name $pin] clk}]
puts [format "clock partition pins %d, mean %.1f, %.1f to %.1f ps" {*}[spread $pins]]
