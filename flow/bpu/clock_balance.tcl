set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set pad [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set scene [lindex [lmap scene [sta::scenes] {$scene name}] 0]
foreach name [lmap scene [sta::scenes] {$scene name}] {
  if {[string match *slow* $name]} {
    set scene $name
  }
}

# arrival of a clock's rising edge at a pin, midway between early and late
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc register_arrival {clock scene} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} continue
    set total [expr {$total + [clock_arrival $pin $clock $scene]}]
    incr count
  }
  expr {$total / $count}
}

# pads between a clock's hub net and the root of its register tree
proc pad_root {block pad root count} {
  set root_inst [$block findInst $root]
  $root_inst setDoNotTouch 0
  set input [$root_inst findITerm A]
  set location [$root_inst getLocation]
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    set name ${root}_pad_[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${root}_pad_*]]
    set buffer [odb::dbInst_create $block $pad $name]
    set padded [odb::dbNet_create $block ${root}_pad_net_[string range $name [string length ${root}_pad_] end]]
    $padded setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $padded
    $input connect $padded
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
  }
  foreach inst [$block getInsts] {
    if {[string match ${root}* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# The partitions' registers see their clock pin's arrival plus their own insertion delay, which
# TABLE_CLOCK_INSERTION gives at the slow corner. The hub's register tree starts with pads until
# its registers see the same mean arrival, and the register interface clock's tree until it
# matches the core clock's, since the two clocks are timed together. The partitions' pins are timed
# with the trunk's wire capacitance, as in the trunk script.
foreach layer {M6 M7} {
  set_layer_rc -layer $layer -capacitance $::env(CLOCK_TRUNK_CAPACITANCE)
}
estimate_parasitics -placement
set table_arrival 0.0
set tables [get_pins u_table*/clk]
foreach pin $tables {
  set table_arrival [expr {$table_arrival + [clock_arrival $pin clk $scene]}]
}
source $::env(LAYER_PARASITICS_FILE)
set table_arrival [expr {$table_arrival / [llength $tables] + $::env(TABLE_CLOCK_INSERTION)}]
foreach {clock root target} {clk clk_register_root_0 table axi_clk axi_clk_register_root_0 clk} {
  set pad_delay 22.0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set arrival [register_arrival $clock $scene]
    if {$target eq "table"} {
      set goal $table_arrival
    } else {
      set goal [register_arrival $target $scene]
    }
    if {$round > 0 && $count > 0} {
      set pad_delay [expr {($arrival - $last_arrival) / $count}]
    }
    # the first round, on a guessed pad delay, stays below the goal, and the later ones round to it
    set count [expr {int(floor(($goal - $arrival) / $pad_delay + ($round > 0 ? 0.5 : 0.0)))}]
    puts [format "%s registers at %.1f ps, goal %.1f ps, %d pads of %.1f ps" $clock $arrival $goal $count $pad_delay]
    if {$count <= 0} break
    pad_root $block $pad $root $count
    set last_arrival $arrival
  }
}
