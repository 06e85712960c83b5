set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set row_height 0.27
set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
# D0's narrower partitions end the trunk 12 um further east, under 500 um long, where a repeater every
# 250 um or less left it one repeater short of B1's and the far branches took 148 ps of slew at their
# first buffer (102.7 ps in C1); every 200 um or less gives B1's three.
set spacing 200.0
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

# Each clock runs from its east pin west along the south strip, with an SLVT repeater every 200 um or
# less. The core clock's trunk goes on to the westernmost partition's channel, and each partition's
# branch leaves it at the channel east of that partition, where the partition's clock pin lies, so
# that no branch runs back east. Below the hub's centre a root buffer climbs to the hub's centre,
# where the tree of the hub's registers and clock gates starts.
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
  foreach iterm $tables {
    set inst [$iterm getInst]
    set pin_box [$iterm getBBox]
    set channel_x [expr {[ord::dbu_to_microns [$pin_box xMax]] + 1.0}]
    set table_pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set points [list [list $channel_x $y] [list $channel_x $table_pin_y]]
    set net [buffer_path $block $repeater [$inst getName]_clock [trunk_tap $trunk $channel_x] $points $spacing]
    $iterm connect $net
  }
  incr lane
}

# the trunks, roots and branches stay as built
foreach buffer $::clock_structure {
  $buffer setDoNotTouch 1
}
global_connect
