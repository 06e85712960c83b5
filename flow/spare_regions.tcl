# logic regions that the spares must reach, as boxes in database units
# In the partition that is the whole core, where the logic stands beside the banks. In the hub it is the
# column between the partitions next to it, from the south edge to the north edge, which holds the
# checkpoint macros with the logic around them and the port registers of the north, south and west pins,
# and the east end of the north strip, where the register interface's pins and port registers stand.
proc spare_regions {block} {
  set core [$block getCoreArea]
  if {[$block getName] eq "bpu_table"} {
    return [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  }
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set west [$die xMin]
  set east [$die xMax]
  set row_top [$die yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bpu_table"} {
      continue
    }
    set box [$inst getBBox]
    set row_top [expr {max($row_top, [$box yMax])}]
    if {[$box xMax] <= $centre} {
      set west [expr {max($west, [$box xMax])}]
    } else {
      set east [expr {min($east, [$box xMin])}]
    }
  }
  set pins_west [expr {[$die xMax] - [ord::microns_to_dbu 40]}]
  list [list $west [$die yMin] $east [$die yMax]] [list $pins_west $row_top [$die xMax] [$die yMax]]
}

proc in_spare_regions {regions x y} {
  foreach box $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
