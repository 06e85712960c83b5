set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW_DIR)/clock_pads.tcl
source [file dirname [info script]]/clock_gates.tcl

# The extraction gives the trunk's and branches' M6 and M7 wires about 0.10 fF a micron, where the
# estimate takes 0.15 to 0.18, so the clock is timed with the former while it is balanced.
foreach layer {M6 M7} {
  set_layer_rc -layer $layer -capacitance $::env(CLOCK_TRUNK_CAPACITANCE)
}
estimate_parasitics -placement

# The partitions' clock pins are 70 to 580 um of trunk and branch from the east pin. The nearer
# branches start with pads, so that every partition pin sees the farthest one's arrival. The pads
# lighten the trunk, so a second round brings every branch back to the farthest one.
set tables [lmap pin [get_pins u_table*/clk] {file dirname [get_full_name $pin]}]
set branches [dict create]
foreach name $tables {
  dict set branches $name [list [$block findInst ${name}_clock_0]]
}
set arrivals [lmap name $tables {clock_arrival $name/clk clk}]
puts "partition clock pins: [lmap name $tables value $arrivals {format %s=%.1f $name $value}]"
set farthest [lindex $tables [lsearch -exact $arrivals [tcl::mathfunc::max {*}$arrivals]]]
for {set round 0} {$round < 2} {incr round} {
  set goal [clock_arrival $farthest/clk clk]
  foreach name $tables {
    if {$name eq $farthest} continue
    dict set branches $name [pad_clock $block [dict get $branches $name] $name/clk clk $goal ${name}_clock]
  }
  set arrivals [lmap name $tables {clock_arrival $name/clk clk}]
  puts "partition clock pins, round $round: [lmap name $tables value $arrivals {format %s=%.1f $name $value}]"
}

# The partitions' registers see their clock pin's arrival plus their own insertion delay, which
# TABLE_CLOCK_INSERTION gives at the slow corner for their port registers. The hub's register tree
# starts with pads until its ungated registers see the same mean arrival, and the register interface
# clock's tree until it matches the core clock's, since the two clocks are timed together. The pads
# are judged at the root's output, which the registers follow by the tree's own delay.
set table_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $::env(TABLE_CLOCK_INSERTION)}]
foreach {clock root target} {clk clk_register_root_0 table axi_clk axi_clk_register_root_0 clk} {
  set arrival [ungated_register_arrival $clock]
  if {$target eq "table"} {
    set goal $table_arrival
  } else {
    set goal [ungated_register_arrival $target]
  }
  set tree [expr {$arrival - [clock_arrival $root/Y $clock]}]
  set chain [pad_clock $block [list [$block findInst $root]] $root/Y $clock [expr {$goal - $tree}] $root]
  puts [format "%s registers at %.1f ps, goal %.1f ps, %d pads, then %.1f ps" $clock $arrival $goal [expr {[llength $chain] - 1}] [ungated_register_arrival $clock]]
}
source $::env(LAYER_PARASITICS_FILE)
