set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set row_height 0.27
set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set pad [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set spacing 250.0
set ::clock_structure {}

# the hub's register root ends between the checkpoint columns, at the middle of their stack
set checkpoint_bottom [ord::dbu_to_microns [$die dy]]
set checkpoint_top 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master_name eq "fakeregfile_64x64"} {
    set checkpoint_bottom [expr {min($checkpoint_bottom, [ord::dbu_to_microns [$box yMin]])}]
    set checkpoint_top [expr {max($checkpoint_top, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set hub_x [expr {$die_width / 2}]
set hub_y [expr {($checkpoint_bottom + $checkpoint_top) / 2}]

# buffers along a path of points, the first at its start and then every spacing um or less
proc buffer_path {block master prefix source points spacing} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set driving $source
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$index * $length / $count}]
    lassign [lindex $points 0] x y
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $segment} {
        set share [expr {$segment > 0 ? $along / $segment : 0}]
        set x [expr {$x0 + ($x1 - $x0) * $share}]
        set y [expr {$y0 + ($y1 - $y0) * $share}]
        break
      }
      set along [expr {$along - $segment}]
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driving
    [$buffer findITerm Y] connect $net
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {round($y / 0.27) * 0.27}]]
    $buffer setPlacementStatus PLACED
    lappend ::clock_structure $buffer
    set driving $net
  }
  return $driving
}

# the trunk net that passes a point of the strip, driven by the last repeater east of it
proc trunk_tap {trunk x} {
  set driver [lindex $trunk 0]
  foreach buffer $trunk {
    if {[ord::dbu_to_microns [lindex [$buffer getLocation] 0]] >= $x - 1.0} {
      set driver $buffer
    }
  }
  [$driver findITerm Y] getNet
}

# Each clock runs from its east pin west along the south strip, with an LVT repeater every 250 um or
# less, which on M6 and M7 is faster than every 125 um. The core clock's trunk goes on to the
# westernmost partition's channel, and each partition's branch leaves it at the channel east of that
# partition, where the partition's clock pin lies, so that no branch runs back east. Below the hub's
# centre a root buffer climbs to the hub's centre, where the tree of the hub's registers and clock
# gates starts.
set lane 0
foreach port {clk axi_clk} {
  set bterm [$block findBTerm $port]
  set pin_y [ord::dbu_to_microns [[[lindex [$bterm getBPins] 0] getBBox] yMin]]
  set source [$bterm getNet]
  set sinks [$source getITerms]
  set tables {}
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq "bpu_table"} {
      lappend tables $iterm
    }
  }
  set west_x $hub_x
  foreach iterm $tables {
    set west_x [expr {min($west_x, [ord::dbu_to_microns [[$iterm getBBox] xMax]] + 1.0)}]
  }
  set y [expr {round($pin_y / $row_height) * $row_height + $lane * 2 * $row_height}]
  set end_y [expr {$hub_y + $lane * 2 * $row_height}]
  set start_x [expr {$die_width - 4}]
  set trunk_start [llength $::clock_structure]
  buffer_path $block $repeater ${port}_trunk $source [list [list $start_x $y] [list $west_x $y]] $spacing
  set trunk [lrange $::clock_structure $trunk_start end]
  set hub [trunk_tap $trunk $hub_x]
  $hub rename ${port}_hub
  set registers [buffer_path $block $repeater ${port}_register_root $hub [list [list $hub_x $y] [list $hub_x $end_y]] $spacing]
  $registers rename ${port}_registers
  foreach iterm $sinks {
    $iterm disconnect
    if {[lsearch -exact $tables $iterm] < 0} {
      $iterm connect $registers
    }
  }
  puts "$port trunk to [format %.1f $west_x] um, [llength $sinks] sinks, [llength $tables] of them partitions"

  # one branch from the trunk up the channel east of each partition to its clock pin
  set branches {}
  foreach iterm $tables {
    set inst [$iterm getInst]
    set pin_box [$iterm getBBox]
    set channel_x [expr {[ord::dbu_to_microns [$pin_box xMax]] + 1.0}]
    set table_pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set points [list [list $channel_x $y] [list $channel_x $table_pin_y]]
    set net [buffer_path $block $repeater [$inst getName]_clock [trunk_tap $trunk $channel_x] $points $spacing]
    $iterm connect $net
    dict set branches [$inst getName] [$block findInst [$inst getName]_clock_0]
  }
  incr lane

  # trunk and branches on the two fastest layers, M6 along the strips and M7 across them
  foreach buffer $::clock_structure {
    set_net_routing -layers M6-M7 [get_nets [[[$buffer findITerm Y] getNet] getName]]
  }
  if {![dict size $branches]} continue

  # The partitions' clock pins are 70 to 580 um of trunk and branch from the east pin. The nearer
  # branches start with pads, so that every partition pin sees the farthest one's arrival, and the
  # partitions' registers one arrival behind their own insertion delay.
  set_propagated_clock [all_clocks]
  set scene [lindex [lmap scene [sta::scenes] {$scene name}] 0]
  foreach name [lmap scene [sta::scenes] {$scene name}] {
    if {[string match *slow* $name]} {
      set scene $name
    }
  }
  # The extraction gives the trunk's and branches' M6 and M7 wires about 0.10 fF a micron, where the
  # estimate takes 0.15 to 0.18, so the branches are timed with the former while they are padded.
  foreach layer {M6 M7} {
    set_layer_rc -layer $layer -capacitance $::env(CLOCK_TRUNK_CAPACITANCE)
  }
  set pad_delay 30.0
  set pads [dict create]
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    dict for {name first} $branches {
      with_output_to_variable text [list report_arrival -scene $scene -digits 2 $name/clk]
      regexp "\\($port \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late
      dict set arrivals $name [expr {($early + $late) / 2}]
    }
    # the latest branch without pads sets the goal, since pads are only ever added
    set latest 0.0
    dict for {name value} $arrivals {
      if {![dict exists $pads $name]} {
        set latest [expr {max($latest, $value)}]
      }
    }
    puts "partition clock pins, round $round: [lmap {name value} $arrivals {format %s=%.1f $name $value}]"

    # pad delay as measured on the pads of the last round
    if {[info exists previous]} {
      set gained 0.0
      set added 0
      dict for {name count} $last_added {
        set gained [expr {$gained + [dict get $arrivals $name] - [dict get $previous $name]}]
        incr added $count
      }
      if {$added} {
        set pad_delay [expr {$gained / $added}]
      }
    }
    set previous $arrivals
    set last_added {}
    dict for {name first} $branches {
      set count [expr {int(floor(($latest - [dict get $arrivals $name]) / $pad_delay + 0.5))}]
      if {$count <= 0} continue
      dict set last_added $name $count
      for {set index 0} {$index < $count} {incr index} {
        dict incr pads $name
        set input [$first findITerm A]
        set net [$input getNet]
        set buffer [odb::dbInst_create $block $pad ${name}_clock_pad_[dict get $pads $name]]
        set padded [odb::dbNet_create $block ${name}_clock_pad_net_[dict get $pads $name]]
        $padded setSigType CLOCK
        $input disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $padded
        $input connect $padded
        $buffer setLocation {*}[$first getLocation]
        $buffer setPlacementStatus PLACED
        lappend ::clock_structure $buffer
        set first $buffer
      }
      dict set branches $name $first
    }
    if {![dict size $last_added]} break
  }
  unset_propagated_clock [all_clocks]
  source $::env(LAYER_PARASITICS_FILE)
}

# the trunks, roots, branches and pads stay as built
foreach buffer $::clock_structure {
  $buffer setDoNotTouch 1
}
global_connect
