# core clock, 1,080 MHz grade
set core_period 925.926
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 31 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
if {[info exists ::env(SCAN_EN_FREE)]} {
  set scan_enable_free 1
} else {
  set scan_enable_free 0
  # functional mode, scan flops and clock gates on their functional inputs
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# lookup, update operations and reset from the hub
# These leave hub registers about 300 um away and are registered at the partition's edge. Released
# partition run G, timed alone at this period, needs up to 345 ps behind its pins (uq_valid), so the
# hub gets 560 ps and the partition keeps 366 ps. The split binds the partition alone: the hub is
# timed against the partition's timing views, and flat timing checks the whole path.
set hub_inputs [get_ports {rst_n lk_* uq_valid uq_set* uq_way uq_tag* uq_train* uq_dir* uq_alloc uq_alloc_slot* uq_clear uq_perr_inject}]
set_input_delay {*}$outside -max 560 $hub_inputs
set_input_delay {*}$outside -min 0 $hub_inputs

# table strap
# The top ties cfg_untagged to a constant beside the partition, and the lookup uses it unregistered,
# so it gets only 100 ps for the tie cell and its wire.
set_input_delay {*}$outside -max 100 [get_ports cfg_untagged]
set_input_delay {*}$outside -min 0 [get_ports cfg_untagged]

# lookup results to provider selection
# Provider selection in the hub follows 300 um of wire in the same cycle, so the results leave from
# edge registers and the hub gets 600 ps. Run G's result paths take 260 ps of the 326 ps left.
set result_outputs [get_ports res_*]
set_output_delay {*}$outside -max 600 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# credit and parity error to the hub's counters
set queue_outputs [get_ports {uq_credit uq_perr}]
set_output_delay {*}$outside -max 560 $queue_outputs
set_output_delay {*}$outside -min 0 $queue_outputs

# scan chain between neighbours
set_input_delay {*}$outside -max 560 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 560 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
if {$scan_enable_free} {
  set_input_delay {*}$outside -max 560 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# table banks, typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
