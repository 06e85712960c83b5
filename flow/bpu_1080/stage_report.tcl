# worst slack by path class, Vt mix, utilization, buffers and power of a saved stage
source [file dirname [info script]]/load_stage.tcl

# registers at the ends of the paths from or to a set of ports
proc port_registers {direction ports} {
  set found {}
  foreach path [find_timing_paths $direction $ports -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]]
    if {[get_property $end is_port]} continue
    lappend found [regsub {/[^/]+$} [get_full_name $end] {}]
  }
  lsort -unique $found
}

proc registers {pattern} {
  get_cells -quiet $pattern -filter "is_sequential == true"
}
set tables [get_cells -quiet -filter "ref_name == bpu_table" *]
set table_inputs [get_pins -quiet -of_objects $tables -filter "direction == input"]
set table_outputs [get_pins -quiet -of_objects $tables -filter "direction == output"]
set classes [list \
  history_loop [registers {u_predict.s5_* u_history.*}] [registers {u_history.ghr_q* u_history.g_fold*}] \
  results_to_provider [get_pins -quiet u_table*/res_*] [registers u_predict.s5_*] \
  index_hash [registers {u_predict.s0_* u_history.*}] [registers {u_predict.lk_*}] \
  index_to_tables [registers u_predict.lk_*] $table_inputs \
  updates_to_tables [registers u_update.uq_*] $table_inputs \
  credits_from_tables $table_outputs [registers {u_credit.* u_events.*}] \
  request_inputs [get_ports {req_valid req_addr* req_id* req_wrap req_mask*}] {} \
  prediction_outputs {} [get_ports {req_ready pred_*}] \
  update_inputs [get_ports {upd_valid upd_addr* upd_id* upd_wrap upd_dir* upd_mask* upd_provider* rdr_*}] {} \
  checkpoint_reads [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *] {} \
  event_counters {} [registers u_events.counter_q*] \
  axi_to_core [get_clocks axi_clk] [get_clocks clk] \
  core_to_axi [get_clocks clk] [get_clocks axi_clk] \
  whole_design {} {}]

puts "classes of $stage, worst slack in ps (setup slow, hold slow and fast)"
foreach {name from to} $classes {
  set options {}
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  set line [format "class %-20s" $name]
  set worst ""
  foreach delay {max min min} corner {slow slow fast} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack {*}$options]
    if {[llength $paths] == 0} {
      append line "      none"
      continue
    }
    set path [lindex $paths 0]
    append line [format " %9.1f" [get_property $path slack]]
    if {$delay eq "max"} {
      set worst "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  puts "$line  ($worst)"
}

# clock arrival at the slow corner: hub registers, port registers and the partitions' clock pins
if {$stage ni {2_floorplan 3_place}} {
  source $::env(RELEASED_FLOW_DIR)/clock_pads.tcl
  set ::clock_scene slow
  proc spread {pins clock} {
    set times [lmap pin $pins {clock_arrival [get_full_name $pin] $clock}]
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
  }
  set hub [lmap pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    expr {[get_property [$pin instance] is_macro] ? [continue] : $pin}
  }]
  set ports [list {*}[get_pins -quiet [lmap name [concat \
    [port_registers -from [get_ports {req_valid req_addr* req_id* req_wrap req_mask* upd_* rdr_*}]] \
    [port_registers -to [get_ports {req_ready pred_* upd_ready}]]] {string cat $name /CLK}]]]
  puts [format "clock hub registers mean %.1f, %.1f to %.1f ps" {*}[spread $hub clk]]
  puts [format "clock port registers mean %.1f, %.1f to %.1f ps" {*}[spread $ports clk]]
  puts [format "clock partition pins mean %.1f, %.1f to %.1f ps" {*}[spread [get_pins u_table*/clk] clk]]
}

# cells of the hub
set cells 0
set slvt 0
set hold_buffers 0
set repair_buffers 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
  if {[regexp {^(rebuffer|split|wire|load_slew|max_cap|max_length|input|output)} [$inst getName]]} {
    incr repair_buffers
  }
}
puts [format "cells %d, SLVT %d (%.1f%%), hold buffers %d, repair buffers %d, cell area %.0f um2" \
  $cells $slvt [expr {100.0 * $slvt / $cells}] $hold_buffers $repair_buffers $area]
report_design_area
report_power -corner slow

report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
