# whether a clock pin is clocked through a clock gate, traced back through the tree's buffers and
# inverters to the first cell that is neither
proc behind_clock_gate {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return 0
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      return 0
    }
  }
  return 0
}

# a register of the standard cells, not a macro, a partition or a clock gate
proc standard_register {cell} {
  set master [get_property $cell ref_name]
  expr {[string match *_ASAP7_75t_* $master] && ![string match ICG* $master]}
}

# mean arrival at the registers of a clock that no gate clocks, macros and partitions aside
# The checkpoint ID registers see their gate's delay on top of the tree's, and are held out so that
# the trees are balanced on the registers that time the ports and the crossings.
proc ungated_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [$pin instance]
    if {![standard_register $cell]} continue
    if {[behind_clock_gate $pin]} continue
    set total [expr {$total + [clock_arrival [get_full_name $pin] $clock]}]
    incr count
  }
  expr {$total / $count}
}
