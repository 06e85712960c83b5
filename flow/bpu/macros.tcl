set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# hub in the middle of the row
set hub_width $::env(HUB_WIDTH)
set hub_west [expr {($die_width - $hub_width) / 2}]
set hub_east [expr {($die_width + $hub_width) / 2}]
set hub_centre [expr {$die_width / 2}]

# table partitions in one row between the strips, tables 2 1 0 west of the hub and 3 4 5 east of it
set table_master [[ord::get_db] findMaster bpu_table]
set table_width [ord::dbu_to_microns [$table_master getWidth]]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
set channel $::env(TABLE_CHANNEL)
set row_y [snap [expr {($die_height - $table_height) / 2}] $row_height]
foreach name [instances_of $block bpu_table] {
  if {![regexp {table(\d+)$} $name -> index]} {
    error "partition instance $name has no table number"
  }
  if {$index < 3} {
    set x [expr {$hub_west - ($index + 1) * ($channel + $table_width)}]
  } else {
    set x [expr {$hub_east + $channel + ($index - 3) * ($table_width + $channel)}]
  }
  set x [snap $x 0.432]
  if {$x < 0 || $x + $table_width > $die_width} {
    error "partition $name at x $x does not fit in the die"
  }
  place_macro -macro_name $name -location [list $x $row_y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
}

# checkpoint macros in two columns at the hub's centre, pins facing each other across the checkpoint logic
set checkpoint_master [[ord::get_db] findMaster fakeregfile_64x64]
set checkpoint_width [ord::dbu_to_microns [$checkpoint_master getWidth]]
set checkpoint_height [ord::dbu_to_microns [$checkpoint_master getHeight]]
set checkpoint_channel $::env(CHECKPOINT_CHANNEL)
set checkpoint_gap 2.16
set stack_y [snap [expr {($die_height - 2 * $checkpoint_height - $checkpoint_gap) / 2}] 2.16]
set west_x [snap [expr {$hub_centre - $checkpoint_channel / 2 - $checkpoint_width}] 0.432]
set east_x [snap [expr {$hub_centre + $checkpoint_channel / 2}] 0.432]
set checkpoints [instances_of $block fakeregfile_64x64]
if {[llength $checkpoints] != 4} {
  error "expected four checkpoint macros, found [llength $checkpoints]"
}
foreach name $checkpoints slot {0 1 2 3} {
  set y [expr {$stack_y + ($slot % 2) * ($checkpoint_height + $checkpoint_gap)}]
  if {$slot < 2} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  }
  [$block findInst $name] setPlacementStatus FIRM
}
