set ::clock_tree_built 1
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
