set ::clock_tree_built 1
read_sdc $::env(TABLE_SDC_FILE)
repair_timing_helper
detailed_placement
