# a saved stage of the top at both corners, the partitions by their timing views, with parasitics
# as far as the stage has wires
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform_dir
set stage $::env(REPORT_STAGE)
set results $::env(RESULTS_DIR)

define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz
      SEQ_${vt}_${tag}_nldm_220123.lib SIMPLE_${vt}_${tag}_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
  read_liberty -corner $corner $::env(TABLE_VIEWS)/bpu_table_$corner.lib
}
read_db $results/$stage.odb
unset -nocomplain ::env(SCAN_EN_FREE)
if {$stage ni {2_floorplan 3_place}} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)

if {[string match 5_* $stage] || [string match 6_* $stage]} {
  if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
  } elseif {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
} else {
  estimate_parasitics -placement
}
if {$stage ni {2_floorplan 3_place}} {
  set_propagated_clock [all_clocks]
}

