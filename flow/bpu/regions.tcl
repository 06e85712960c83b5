set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set hub_west [expr {($die_width - $::env(HUB_WIDTH)) / 2}]

# bottom of the partition row
set table_bottom $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bpu_table"} {
    set table_bottom [expr {min($table_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}

# update input registers in the hub's south-west
# The placer would pull them to the west pins, far from the checkpoint read and credits they feed. In the
# hub's south-west corner they are also within reach of the middle third of the south edge, where the
# update pins move in B0. The redirect registers stay free, since their read select is the checkpoint's
# longest path.
set west [expr {$hub_west + 1.08}]
set east [expr {$hub_west + 21.6}]
set south [expr {$table_bottom - 16.2}]
set north [expr {$table_bottom + 16.2}]
set region [odb::dbRegion_create $block update_inputs]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $west] [ord::microns_to_dbu $south] [ord::microns_to_dbu $east] [ord::microns_to_dbu $north]
set group [odb::dbGroup_create $region update_inputs]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_update.u0_* $name]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "no update input registers found"
}
puts "update input registers in the hub's south-west: $members"

# reset synchronizers between the checkpoint columns at the hub's centre
# Each fans out to every register of its domain, and the core reset to all six partitions, so the tree
# starts in the middle of the die; the pins' own paths have a full cycle.
set checkpoint_bottom [ord::dbu_to_microns [$die dy]]
set checkpoint_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set checkpoint_bottom [expr {min($checkpoint_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
    set checkpoint_top [expr {max($checkpoint_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set middle [expr {($checkpoint_bottom + $checkpoint_top) / 2}]
set centre [expr {$die_width / 2}]
set region [odb::dbRegion_create $block reset_synchronizers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu [expr {$centre - 3.24}]] [ord::microns_to_dbu [expr {$middle - 2.7}]] [ord::microns_to_dbu [expr {$centre + 3.24}]] [ord::microns_to_dbu [expr {$middle + 2.7}]]
set group [odb::dbGroup_create $region reset_synchronizers]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(core|axi)_reset\.} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members != 4} {
  error "expected four reset synchronizer stages, found $members"
}
