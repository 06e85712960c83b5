set ::clock_scene [lindex [lmap scene [sta::scenes] {$scene name}] 0]
foreach name [lmap scene [sta::scenes] {$scene name}] {
  if {[string match *slow* $name]} {
    set ::clock_scene $name
  }
}

# parasitics after each edit: estimates while placed, none once extracted
set ::clock_update {estimate_parasitics -placement}

# arrival of a clock's rising edge at a pin at the slow corner, midway between early and late
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene $::clock_scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "no arrival of $clock at $pin"
  }
  expr {($early + $late) / 2}
}

# mean arrival at the registers of a clock, macros and partitions aside
proc register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} continue
    set total [expr {$total + [clock_arrival [get_full_name $pin] $clock]}]
    incr count
  }
  expr {$total / $count}
}

proc clock_gap {pin clock goal} {
  {*}$::clock_update
  expr {$goal - [clock_arrival $pin $clock]}
}

# the same cell in each threshold voltage, slowest first
proc clock_flavours {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} base
  lmap vt {R L SL} {[ord::get_db] findMaster ${base}_ASAP7_75t_$vt}
}

# Each cell of a chain in turn takes the threshold voltage that brings the pin nearest to its goal.
# The flavours of a cell share one layout, so a routed chain keeps its wires.
proc trim_clock {chain pin clock goal} {
  set gap [clock_gap $pin $clock $goal]
  foreach inst $chain {
    if {abs($gap) < 1.0} break
    $inst setDoNotTouch 0
    set best [$inst getMaster]
    foreach master [clock_flavours $best] {
      $inst swapMaster $master
      set trial [clock_gap $pin $clock $goal]
      if {abs($trial) < abs($gap)} {
        set gap $trial
        set best $master
      }
    }
    $inst swapMaster $best
    $inst setDoNotTouch 1
  }
  {*}$::clock_update
  return $gap
}

# pads of an earlier round out again, the chain's last cell back on the source net
proc unpad_clock {chain} {
  foreach inst $chain {
    $inst setDoNotTouch 0
  }
  set base [lindex $chain end]
  if {[llength $chain] == 1} {
    return $base
  }
  set source [[[lindex $chain 0] findITerm A] getNet]
  [$base findITerm A] disconnect
  foreach pad [lrange $chain 0 end-1] {
    set padded [[$pad findITerm Y] getNet]
    [$pad findITerm A] disconnect
    [$pad findITerm Y] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $padded
  }
  [$base findITerm A] connect $source
  return $base
}

# Pads go in front of a chain's last cell, one at a time, until the pin behind it is nearest to its
# goal, and the chain is then trimmed. A BUFx2 pad adds 15 to 30 ps at the slow corner, by its
# threshold voltage and load. Pads of an earlier call are taken out first, and the chain is returned
# with its new pads.
proc pad_clock {block chain pin clock goal prefix} {
  set chain [list [unpad_clock $chain]]
  set gap [clock_gap $pin $clock $goal]
  set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  while {$gap > 0} {
    set input [[lindex $chain 0] findITerm A]
    set net [$input getNet]
    set index 1
    while {[$block findInst ${prefix}_pad_$index] ne "NULL"} {
      incr index
    }
    set pad [odb::dbInst_create $block $pad_master ${prefix}_pad_$index]
    set padded [odb::dbNet_create $block ${prefix}_pad_net_$index]
    $padded setSigType CLOCK
    $input disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $padded
    $input connect $padded
    $pad setLocation {*}[[lindex $chain 0] getLocation]
    $pad setPlacementStatus PLACED
    set best ""
    set best_gap $gap
    foreach master [clock_flavours $pad_master] {
      $pad swapMaster $master
      set trial [clock_gap $pin $clock $goal]
      if {abs($trial) < abs($best_gap)} {
        set best $master
        set best_gap $trial
      }
      # with more than one more RVT pad to go, the RVT pad stands
      if {$master eq $pad_master && $trial > $gap - $trial} break
    }
    if {$best eq ""} {
      [$pad findITerm A] disconnect
      [$pad findITerm Y] disconnect
      $input disconnect
      $input connect $net
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $padded
      break
    }
    $pad swapMaster $best
    set gap $best_gap
    set chain [linsert $chain 0 $pad]
  }
  trim_clock $chain $pin $clock $goal
  foreach inst $chain {
    $inst setDoNotTouch 1
  }
  return $chain
}
