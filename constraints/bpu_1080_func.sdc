# clocks, 1,080 MHz grade
# The register interface clock is the core clock divided by two at its source, and both reach the pins
# with their rising edges aligned.
set core_period 925.926
set axi_period [expr {2 * $core_period}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 $core_period] [get_ports axi_clk]
set_clock_uncertainty -setup 31 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The checkpoint macros have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# scan enable
if {[info exists ::env(SCAN_EN_FREE)]} {
  set scan_enable_free 1
} else {
  set scan_enable_free 0
  # functional mode, scan flops and clock gates on their functional inputs
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# fetch request and prediction
# The neighbours' budgets are B1's in ps, since their delays do not shrink with the period.
set request_inputs [get_ports {req_valid req_addr* req_id* req_wrap req_mask*}]
set_input_delay {*}$core_clock -max 470 $request_inputs
set_input_delay {*}$core_clock -min 0 $request_inputs
set prediction_outputs [get_ports {req_ready pred_*}]
set_output_delay {*}$core_clock -max 520 $prediction_outputs
set_output_delay {*}$core_clock -min 0 $prediction_outputs

# update and redirect
set update_inputs [get_ports {upd_valid upd_addr* upd_id* upd_wrap upd_dir* upd_mask* upd_provider* rdr_*}]
set_input_delay {*}$core_clock -max 440 $update_inputs
set_input_delay {*}$core_clock -min 0 $update_inputs
set_output_delay {*}$core_clock -max 440 [get_ports upd_ready]
set_output_delay {*}$core_clock -min 0 [get_ports upd_ready]

# register interface, 45% of its period each way
set axi_budget [expr {0.45 * $axi_period}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set_input_delay {*}$axi_clock -max $axi_budget $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_output_delay {*}$axi_clock -max $axi_budget $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# resets
# Both resets assert asynchronously and each enters its domain through a two-stage synchronizer, so the pin gets a one-cycle bound and no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]

# scan chains, 40% of each clock's period
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$axi_clock -max [expr {0.4 * $axi_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_clock -max [expr {0.4 * $axi_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[7]}]
# The chains carry data only in shift mode, which the shift constraints time at 100 MHz. In functional
# mode no register takes its scan input, and the ports lie up to 800 um from the partitions' chains, so
# setup is not checked on them; hold stays, since it is the same check in both modes.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# scan enable in the flow
# The flow leaves scan_en free so that shift paths get hold repair. It changes only between patterns at
# the shift clock, and reaches the far partitions 600 um away, so it is given the whole cycle.
if {$scan_enable_free} {
  set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
}
