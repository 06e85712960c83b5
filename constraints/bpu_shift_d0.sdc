# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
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

# shift mode, scan flops on their scan inputs
# scan_en is held at 1 on the scan flops' SE pins and not at the port: a clock gate whose test enable is held
# at 1 passes no clock in the timer, so the gates' SE pins stay free and the registers behind them are timed.
# Spare flops keep their tied inputs.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF* && name !~ spare_*"]
set scan_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
set_case_analysis 1 $scan_enables

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# fetch request and prediction
set request_inputs [get_ports {req_valid req_addr* req_id* req_wrap req_mask*}]
set_input_delay {*}$core_clock -max 4000 $request_inputs
set_input_delay {*}$core_clock -min 0 $request_inputs
set prediction_outputs [get_ports {req_ready pred_*}]
set_output_delay {*}$core_clock -max 4000 $prediction_outputs
set_output_delay {*}$core_clock -min 0 $prediction_outputs

# update and redirect
set update_inputs [get_ports {upd_valid upd_addr* upd_id* upd_wrap upd_dir* upd_mask* upd_provider* rdr_*}]
set_input_delay {*}$core_clock -max 4000 $update_inputs
set_input_delay {*}$core_clock -min 0 $update_inputs
set_output_delay {*}$core_clock -max 4000 [get_ports upd_ready]
set_output_delay {*}$core_clock -min 0 [get_ports upd_ready]

# register interface
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set_input_delay {*}$axi_clock -max 4000 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_output_delay {*}$axi_clock -max 4000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# scan enable, free at the clock gates
set_input_delay {*}$core_clock -max 4000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# resets
set_input_delay {*}$core_clock -max 4000 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$axi_clock -max 4000 [get_ports axi_aresetn]
set_input_delay {*}$axi_clock -min 0 [get_ports axi_aresetn]

# scan chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 4000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 4000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$axi_clock -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_clock -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[7]}]
