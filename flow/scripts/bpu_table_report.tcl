set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set results_dir $::env(TABLE_RESULTS_DIR)
set stage $::env(TABLE_STAGE)
set stage_number [string index $stage 0]

# slow and fast corners, banks in both
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set name [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
      read_liberty -corner $corner $name
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}
read_db $results_dir/$stage.odb
read_sdc $::env(TABLE_STAGE_SDC)
source $::env(TABLE_RC_FILE)

# parasitics of the stage
# Routed stages are timed by sign-off on extracted parasitics, so they get cells and utilization alone.
set timed [expr {$stage_number <= 4 || $stage eq "5_1_grt"}]
if {$stage_number >= 4} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "5_1_grt"} {
  read_guides $results_dir/route.guide
  estimate_parasitics -global_routing
} elseif {$timed} {
  estimate_parasitics -placement
}

# cells and utilization: cells and taps over the core less the banks, no fill
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "stage %s cells %d area %.1f utilization %.1f" $stage $cells $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

if {$timed} {
  # setup and hold
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -digits 1 -format end -group_path_count 3
    report_checks -corner $corner -path_delay min -digits 1 -format end -group_path_count 3
  }
  report_checks -path_delay max -digits 1 -fields {slew cap fanout}

  # clock tree and bank clock pins
  if {$stage_number >= 4} {
    report_clock_latency
    report_clock_skew
    report_clock_skew -hold
    foreach corner {slow fast} {
      foreach bank [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] {
        report_arrival -scene $corner -digits 1 [get_pins -of_objects $bank -filter "lib_pin_name == clk"]
      }
    }
  }
}
