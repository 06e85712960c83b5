# worst setup and hold slack of each path class, one corner a session, in OpenSTA
foreach name {CLASS_CORNER CLASS_TOP CLASS_SDC CLASS_TABLE_NETLIST CLASS_TABLE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "path classes: $name is not set"
    exit 1
  }
}
set corner $::env(CLASS_CORNER)
set top $::env(CLASS_TOP)
set inputs [list $::env(CLASS_SDC) $::env(CLASS_TABLE_NETLIST) $::env(CLASS_TABLE_SPEF)]
if {$top eq "bpu"} {
  lappend inputs $::env(CLASS_TOP_NETLIST) $::env(CLASS_TOP_SPEF)
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "path classes: no file $file"
    exit 1
  }
}

# libraries of the corner, the partition by its netlist
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_verilog $::env(CLASS_TABLE_NETLIST)
if {$top eq "bpu"} {
  read_verilog $::env(CLASS_TOP_NETLIST)
}
link_design $top

if {$top eq "bpu"} {
  read_spef $::env(CLASS_TOP_SPEF)
  foreach table [get_cells -filter "ref_name == bpu_table" *] {
    read_spef -path [get_full_name $table] $::env(CLASS_TABLE_SPEF)
  }
} else {
  read_spef $::env(CLASS_TABLE_SPEF)
}

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]

# classes by start and end
# Each class is a name, its start points and its end points, as OpenSTA's -from and -to take them.
# An empty list leaves that side open.
proc registers {pattern} {
  return [get_cells -quiet -hierarchical $pattern]
}
if {$top eq "bpu"} {
  set table_registers {}
  foreach register [all_registers] {
    if {[string match u_table* [get_full_name $register]]} {
      lappend table_registers $register
    }
  }
  set classes [list \
    history_loop [registers {u_predict.s5_* u_history.*}] [registers {u_history.ghr_q* u_history.g_fold*}] \
    redirect_restore [registers {u_redirect.* u_ckpt.*}] [registers {u_history.ghr_q* u_history.g_fold*}] \
    results_to_provider [get_cells -quiet u_table*/u_lookup.res_*] [registers u_predict.s5_*] \
    index_hash [registers {u_predict.s0_* u_history.*}] [registers {u_predict.lk_*}] \
    index_to_tables [registers u_predict.lk_*] $table_registers \
    updates_to_tables [registers u_update.uq_*] $table_registers \
    credits_from_tables $table_registers [registers {u_credit.* u_events.*}] \
    request_inputs [get_ports {req_valid req_addr* req_id* req_wrap req_mask*}] {} \
    prediction_outputs {} [get_ports {req_ready pred_*}] \
    update_inputs [get_ports {upd_valid upd_addr* upd_id* upd_wrap upd_dir* upd_mask* upd_provider* rdr_*}] {} \
    checkpoint_reads [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *] {} \
    event_counters {} [registers u_events.counter_q*] \
    axi_to_core [get_clocks axi_clk] [get_clocks clk] \
    core_to_axi [get_clocks clk] [get_clocks axi_clk] \
    whole_design {} {}]
} else {
  set banks [get_cells -quiet -filter "ref_name == fakeram_256x64" *]
  set classes [list \
    bank_reads $banks {} \
    bank_writes {} $banks \
    merge_and_apply {} [registers u_merge.*] \
    queue {} [registers {u_queue.* op_q* op_valid_q*}] \
    lookup {} [registers {u_lookup.*}] \
    inputs [all_inputs] {} \
    outputs {} [all_outputs] \
    whole_design {} {}]
}

puts "path classes of $top at the $corner corner, in ps"
foreach {name from to} $classes {
  set options {}
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  set line [format "class %-20s" $name]
  set worst_end ""
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$options]
    if {[llength $paths] == 0} {
      append line "  [dict get {max setup min hold} $delay] none"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    append line [format "  %s %7.1f" [dict get {max setup min hold} $delay] $slack]
    if {$delay eq "max"} {
      set worst_end "$start -> $end"
    }
  }
  puts "$line  ($worst_end)"
}

# the worst paths in full
if {[info exists ::env(CLASS_PATHS)] && $::env(CLASS_PATHS) ne ""} {
  report_checks -path_delay max -group_path_count $::env(CLASS_PATHS) -endpoint_path_count 1 -format end
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
}
