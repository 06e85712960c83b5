set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set row_height 0.27

# the trunk ends between the checkpoint columns, at the middle of their stack
set checkpoint_bottom [ord::dbu_to_microns [$die dy]]
set checkpoint_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set checkpoint_bottom [expr {min($checkpoint_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
    set checkpoint_top [expr {max($checkpoint_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set hub_x [expr {$die_width / 2}]
set hub_y [expr {($checkpoint_bottom + $checkpoint_top) / 2}]

# Each clock runs from its east pin along the south strip to the hub's centre, with a repeater every
# 110 um or less, and every register, clock gate and partition hangs on the tree below the last one.
# The trunk is then common to every path, and the partitions, east and west, are equally far from it.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set spacing 110.0
set lane 0
foreach port {clk axi_clk} {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [ord::dbu_to_microns [$pin_box yMin]]
  set source [$bterm getNet]
  set sinks [$source getITerms]

  # repeaters evenly along the path west through the strip and north to the hub's centre
  set y [expr {round($pin_y / $row_height) * $row_height + $lane * 2 * $row_height}]
  set start_x [expr {$die_width - 4}]
  set end_y [expr {$hub_y + $lane * 2 * $row_height}]
  set west_run [expr {$start_x - $hub_x}]
  set length [expr {$west_run + abs($end_y - $y)}]
  set count [expr {int(ceil($length / $spacing))}]
  set places [list [list $start_x $y]]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * $length / $count}]
    if {$along <= $west_run} {
      lappend places [list [expr {$start_x - $along}] $y]
    } else {
      lappend places [list $hub_x [expr {$y + ($along - $west_run) * ($end_y > $y ? 1 : -1)}]]
    }
  }

  set driving $source
  set index 0
  foreach place $places {
    lassign $place x y
    set buffer [odb::dbInst_create $block $buffer_master ${port}_trunk_$index]
    if {$index == [llength $places] - 1} {
      set net [odb::dbNet_create $block ${port}_hub]
    } else {
      set net [odb::dbNet_create $block ${port}_trunk_$index]
    }
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driving
    [$buffer findITerm Y] connect $net
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells ${port}_trunk_$index]
    set driving $net
    incr index
  }

  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $driving
  }
  puts "$port trunk: [llength $places] repeaters, [llength $sinks] sinks on [$driving getName]"
  incr lane
}
global_connect
