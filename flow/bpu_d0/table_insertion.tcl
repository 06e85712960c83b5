# mean clock arrival at a partition's port registers behind its clock pin at the slow corner, from its
# routed netlist and parasitics, with the pin driven at the 22 ps slew of the top's branch repeater and
# no driving cell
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

create_clock -name clk -period 1041.667 [get_ports clk]
set_input_transition 22 [get_ports clk]
set_propagated_clock [get_clocks clk]
source [file dirname [info script]]/clock_gates.tcl

# The port registers take the lookup and the update operations from the hub and give the results to it.
# The strap cfg_untagged is tied beside the partition, so its loads are not port registers.
set registers [concat \
  [get_fanout -from [get_ports {lk_* uq_*}] -endpoints_only -only_cells -flat] \
  [get_fanin -to [get_ports res_*] -startpoints_only -only_cells -flat]]
set total 0.0
set count 0
set gated 0
set seen {}
foreach cell $registers {
  set name [get_full_name $cell]
  if {[dict exists $seen $name] || ![standard_register $cell]} continue
  dict set seen $name 1
  set pin [lmap candidate [get_pins -of_objects $cell] {
    expr {[get_property $candidate is_register_clock] ? $candidate : [continue]}
  }]
  if {[llength $pin] != 1} continue
  if {[behind_clock_gate $pin]} {
    incr gated
    continue
  }
  set text [sta::with_output_to_variable report [list report_arrival -digits 3 [get_full_name $pin]]]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $report -> early late]} {
    error "no arrival of clk at [get_full_name $pin]"
  }
  set arrival [expr {($early + $late) / 2}]
  lappend arrivals $arrival
  set total [expr {$total + $arrival}]
  incr count
}
puts [format "partition port registers: %d, %d behind clock gates left out, mean clock arrival behind the pin %.1f ps, %.1f to %.1f ps" \
  $count $gated [expr {$total / $count}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
