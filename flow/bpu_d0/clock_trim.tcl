set block [ord::get_db_block]
source $::env(TOP_FLOW_DIR)/clock_pads.tcl
source [file dirname [info script]]/clock_gates.tcl

# The branch and root pads were counted by estimates, which miss the extracted arrivals by up to
# 20 ps. Once routed, each pad, branch repeater and root takes the threshold voltage that brings its
# pin nearest to its goal by the extracted arrivals: the partitions' pins their mean, the hub's
# ungated registers the partitions' port registers, the register interface clock's registers the
# core clock's ungated ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/clock_trim.spef
read_spef $::env(OBJECTS_DIR)/clock_trim.spef
set ::clock_update {}

# a branch or root and the pads in front of it
proc clock_chain {block base prefix} {
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_pad_* [$inst getName]]} {
      lappend chain $inst
    }
  }
  lappend chain [$block findInst $base]
}

set tables [lmap pin [get_pins u_table*/clk] {get_full_name $pin}]
set arrivals [lmap pin $tables {clock_arrival $pin clk}]
set goal [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts "partition clock pins extracted: [lmap pin $tables value $arrivals {format %s=%.1f [file dirname $pin] $value}]"
foreach pin $tables {
  set name [file dirname $pin]
  trim_clock [clock_chain $block ${name}_clock_0 ${name}_clock] $pin clk $goal
}
set arrivals [lmap pin $tables {clock_arrival $pin clk}]
puts "partition clock pins trimmed: [lmap pin $tables value $arrivals {format %s=%.1f [file dirname $pin] $value}]"

set table_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $::env(TABLE_CLOCK_INSERTION)}]
foreach {clock root target} {clk clk_register_root_0 table axi_clk axi_clk_register_root_0 clk} {
  set arrival [ungated_register_arrival $clock]
  if {$target eq "table"} {
    set goal $table_arrival
  } else {
    set goal [ungated_register_arrival $target]
  }
  set tree [expr {$arrival - [clock_arrival $root/Y $clock]}]
  trim_clock [clock_chain $block $root $root] $root/Y $clock [expr {$goal - $tree}]
  puts [format "%s registers extracted at %.1f ps, goal %.1f ps, trimmed to %.1f ps" $clock $arrival $goal [ungated_register_arrival $clock]]
}
