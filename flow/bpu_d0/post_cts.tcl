set ::clock_tree_built 1
source [file dirname [info script]]/clock_balance.tcl
read_sdc $::env(TOP_SDC_FILE)

# window targets of the paths between the two clocks, in the flow's repairs only
set_clock_uncertainty -hold $::env(CROSSING_LATE_HOLD_UNCERTAINTY) -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup $::env(CROSSING_LATE_SETUP_UNCERTAINTY) -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold $::env(CROSSING_EARLY_HOLD_UNCERTAINTY) -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -setup $::env(CROSSING_EARLY_SETUP_UNCERTAINTY) -from [get_clocks clk] -to [get_clocks axi_clk]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
