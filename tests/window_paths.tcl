# Paths behind a layout's clock-alignment window, in the window check's own timer (OpenSTA, the layout
# read flat with its partitions' netlists and parasitics, one corner a session, as
# flow/bpu_1080/path_classes.tcl reads it): every clk endpoint that an axi_clk path reaches with less
# setup slack than WINDOW_BELOW (ps), and the setup slack of the update queue's registers from each clock,
# by which the offsets between this timer, the ECO session and the sign-off are measured on one set of
# paths. A report for the run records; check_window.tcl holds the pass or fail.
foreach name {WINDOW_CORNER WINDOW_SDC WINDOW_TABLE_NETLIST WINDOW_TABLE_SPEF WINDOW_TOP_NETLIST WINDOW_TOP_SPEF WINDOW_BELOW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "window paths: $name is not set"
    exit 1
  }
}
set corner $::env(WINDOW_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  puts "window paths: no corner '$corner'"
  exit 1
}
foreach file [list $::env(WINDOW_SDC) $::env(WINDOW_TABLE_NETLIST) $::env(WINDOW_TABLE_SPEF) \
    $::env(WINDOW_TOP_NETLIST) $::env(WINDOW_TOP_SPEF)] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "window paths: no file $file"
    exit 1
  }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_verilog $::env(WINDOW_TABLE_NETLIST)
read_verilog $::env(WINDOW_TOP_NETLIST)
link_design bpu
read_spef $::env(WINDOW_TOP_SPEF)
set tables [get_cells -filter "ref_name == bpu_table" *]
if {[llength $tables] == 0} {
  puts "window paths: no bpu_table instance"
  exit 1
}
foreach table $tables {
  read_spef -path [get_full_name $table] $::env(WINDOW_TABLE_SPEF)
}
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(WINDOW_SDC)
set_propagated_clock [all_clocks]

# every clk endpoint reached from axi_clk below the bound, its worst path
set below $::env(WINDOW_BELOW)
set paths [find_timing_paths -path_delay max -from [get_clocks axi_clk] -to [get_clocks clk] \
  -group_path_count 100000 -endpoint_path_count 1 -slack_max $below -sort_by_slack]
puts [format "window paths at the %s corner: %d clk endpoints reached from axi_clk below %.1f ps" $corner [llength $paths] $below]
foreach path $paths {
  puts [format "below %7.1f ps  %s  from %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
# with WINDOW_HOLD_BELOW (ps), also the late side's other term: every axi_clk endpoint that a clk path
# reaches with less hold slack than that
if {[info exists ::env(WINDOW_HOLD_BELOW)] && $::env(WINDOW_HOLD_BELOW) ne ""} {
  set hold_below $::env(WINDOW_HOLD_BELOW)
  set paths [find_timing_paths -path_delay min -from [get_clocks clk] -to [get_clocks axi_clk] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_below -sort_by_slack]
  puts [format "window hold paths at the %s corner: %d axi_clk endpoints reached from clk with hold below %.1f ps" \
    $corner [llength $paths] $hold_below]
  foreach path $paths {
    puts [format "hold below %7.1f ps  %s  from %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}

# the update queue's registers: worst setup from each clock
foreach clock {clk axi_clk} {
  foreach pin [get_pins {u_update.uq_valid_q*/D u_update.uq_alloc_q*/D}] {
    set path [lindex [find_timing_paths -path_delay max -from [get_clocks $clock] -to $pin] 0]
    if {$path eq ""} {
      continue
    }
    puts [format "queue %-7s %7.1f ps  %s  from %s" $clock [get_property $path slack] [get_full_name $pin] \
      [get_full_name [get_property $path startpoint]]]
  }
}
