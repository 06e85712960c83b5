# scan shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 31 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode, scan flops on their scan inputs
# scan_en is held at 1 on the scan flops' SE pins and not at the port: a clock gate whose test enable is held
# at 1 passes no clock in the timer, so the gates' SE pins stay free and the registers behind them are timed.
# Spare flops keep their tied inputs.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF* && name !~ spare_*"]
set scan_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
set_case_analysis 1 $scan_enables

# drivers and loads of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port at 40% of the shift period, as at the top
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# table banks, typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
