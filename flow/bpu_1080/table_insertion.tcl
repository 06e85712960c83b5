# mean register arrival behind a partition's clock pin at the slow corner, from its routed netlist and
# parasitics, with the pin driven at the 22 ps slew of the top's branch repeater and no driving cell
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
    SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_verilog $::env(TABLE_VIEWS)/bpu_table.v
link_design bpu_table
read_spef $::env(TABLE_VIEWS)/bpu_table.spef

create_clock -name clk -period 925.926 [get_ports clk]
set_input_transition 22 [get_ports clk]
set_propagated_clock [get_clocks clk]
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  if {[get_property [$pin instance] is_macro]} continue
  set text [sta::with_output_to_variable report [list report_arrival -digits 3 [get_full_name $pin]]]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $report -> early late]} {
    error "no arrival of clk at [get_full_name $pin]"
  }
  set total [expr {$total + ($early + $late) / 2}]
  incr count
}
puts [format "partition registers: %d, mean clock arrival behind the pin %.1f ps" $count [expr {$total / $count}]]
