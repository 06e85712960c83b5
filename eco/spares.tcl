define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]
set level $::env(SPARE_LEVEL)
source [file dirname [info script]]/../flow/spare_regions.tcl

# spare plan of each level: the group's cells, the number of groups and the reach
# A group stands where a square holds the most logic not yet reached, until no square holds the least
# number of logic cells; the remaining groups follow the logic each group reaches. The square's side
# leaves 2 um of the reach to legalization. In the hub a group reaches all logic within the square's
# side of its centre, a diamond twice the square's area, since squares alone leave slivers of the
# hub's column beside each group that take a group of their own. The partition keeps the square of
# the plan by which its layout was made.
set reach_um 20.0
set square_um 18.0
set least_cells 6
set bin_um 2.0
if {$level eq "table"} {
  set group_cells {
    nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 aoi22_0 AOI22x1 aoi22_1 AOI22x1 aoi221 AOI221x1 oai21 OAI21x1
    xor2 XOR2x1 inv_0 INVx2 inv_1 INVx2 buf_0 BUFx2 buf_1 BUFx4 flop SDFHx1
  }
  set total_groups 30
  set cover square
} else {
  set group_cells {
    nand2_0 NAND2x1 nand2_1 NAND2x1 nor2 NOR2x1 aoi22 AOI22x1 aoi221 AOI221x1 oai22 OAI22x1 xor2 XOR2x1
    inv_0 INVx2 inv_1 INVx2 inv_2 INVx2 buf_0 BUFx2 buf_1 BUFx4 flop SDFHx1
  }
  set total_groups 30
  set cover diamond
}

# every net's wire, to find what the router moved
proc wiring {block} {
  set wiring {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set text {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      append text [$wire getOpcode $index] . [$wire getData $index] " "
    }
    dict set wiring [$net getName] $text
  }
  return $wiring
}
set start_wiring [wiring $block]

# clock arrival at every register, midway between early and late, at both corners, from the routed wires
proc clock_arrivals {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    foreach scene {slow fast} {
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
      if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        dict set arrivals [list [get_full_name $pin] $scene] [expr {($early + $late) / 2}]
      }
    }
  }
  return $arrivals
}
define_process_corner -ext_model_index 0 X
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set start_arrivals [clock_arrivals]
puts "clock arrivals at the start: [dict size $start_arrivals] register pins and corners"

# start state: every cell's master and place
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set was([$inst getName]) [list [$master getName] [$inst getLocation] [$inst getOrient]]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![string match FILLER* [$inst getName]]} {
    incr standard_cells
  }
}

# The spares stay within 3% of the level's standard cells, so a level smaller than C0's takes fewer
# groups than C0's 30.
set group_size [expr {[llength $group_cells] / 2 + 1}]
set total_groups [expr {min($total_groups, int(0.03 * $standard_cells / $group_size))}]
puts "spare groups within 3% of $standard_cells standard cells: $total_groups"

# logic cells: every standard cell but buffers, inverters, ties, taps, fill and the clock tree's cells
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match FILLER* [$inst getName]]} {
    return 0
  }
  set name [$master getName]
  if {[regexp {^(BUF|INV|HB|CKINV|ICG|TIE|DECAP|FILL|TAP)} $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set columns [expr {int(ceil([ord::dbu_to_microns [$core dx]] / $bin_um))}]
set rows [expr {int(ceil([ord::dbu_to_microns [$core dy]] / $bin_um))}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set weight($i,$j) 0
  }
}

# A logic cell with fewer than least_cells logic cells in the square centred on it stands apart and
# is left out of the cover.
set points {}
set outside 0
set square [ord::microns_to_dbu $square_um]
set regions [spare_regions $block]
foreach inst [$block getInsts] {
  if {[is_logic $inst]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![in_spare_regions $regions $x $y]} {
      incr outside
      continue
    }
    lappend points [list $x $y]
    dict lappend square_bins [list [expr {$x / $square}] [expr {$y / $square}]] [list $x $y]
  }
}
set logic_cells [llength $points]
set apart 0
foreach point $points {
  lassign $point x y
  set around 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$x / $square + $dx}] [expr {$y / $square + $dy}]]
      if {[dict exists $square_bins $key]} {
        foreach other [dict get $square_bins $key] {
          if {abs([lindex $other 0] - $x) <= $square / 2 && abs([lindex $other 1] - $y) <= $square / 2} {
            incr around
          }
        }
      }
    }
  }
  if {$around < $least_cells} {
    incr apart
    continue
  }
  set i [expr {min($columns - 1, int(([ord::dbu_to_microns $x] - $x0) / $bin_um))}]
  set j [expr {min($rows - 1, int(([ord::dbu_to_microns $y] - $y0) / $bin_um))}]
  incr weight($i,$j)
}

# greedy cover by squares: a cell in the square is within its side of its centre, and so is a cell in
# a bin whose farthest corner is within that distance of it
set side [expr {int($square_um / $bin_um)}]
set groups {}
while 1 {
  for {set i 0} {$i <= $columns} {incr i} {
    set prefix($i,0) 0
  }
  for {set j 0} {$j <= $rows} {incr j} {
    set prefix(0,$j) 0
  }
  for {set i 1} {$i <= $columns} {incr i} {
    for {set j 1} {$j <= $rows} {incr j} {
      set prefix($i,$j) [expr {$weight([expr {$i - 1}],[expr {$j - 1}]) + $prefix([expr {$i - 1}],$j) + $prefix($i,[expr {$j - 1}]) - $prefix([expr {$i - 1}],[expr {$j - 1}])}]
    }
  }
  set best 0
  set best_at {}
  for {set i 0} {$i + $side <= $columns} {incr i} {
    for {set j 0} {$j + $side <= $rows} {incr j} {
      set i1 [expr {$i + $side}]
      set j1 [expr {$j + $side}]
      set sum [expr {$prefix($i1,$j1) - $prefix($i,$j1) - $prefix($i1,$j) + $prefix($i,$j)}]
      if {$sum > $best} {
        set best $sum
        set best_at [list $i $j]
      }
    }
  }
  if {$best == 0} {
    break
  }
  lassign $best_at i j
  if {$cover eq "square"} {
    for {set a $i} {$a < $i + $side} {incr a} {
      for {set b $j} {$b < $j + $side} {incr b} {
        set weight($a,$b) 0
      }
    }
  } else {
    set ci [expr {$i + $side / 2.0}]
    set cj [expr {$j + $side / 2.0}]
    for {set a [expr {max(0, $i - $side)}]} {$a < min($columns, $i + 2 * $side)} {incr a} {
      for {set b [expr {max(0, $j - $side)}]} {$b < min($rows, $j + 2 * $side)} {incr b} {
        set far [expr {max(abs($a - $ci), abs($a + 1 - $ci)) + max(abs($b - $cj), abs($b + 1 - $cj))}]
        if {$far * $bin_um <= $square_um} {
          set weight($a,$b) 0
        }
      }
    }
  }
  set x [expr {$x0 + ($i + $side / 2.0) * $bin_um}]
  set y [expr {$y0 + ($j + $side / 2.0) * $bin_um}]
  lappend groups [list $x $y $best]
}
set base_groups [llength $groups]
puts [format "spare plan: %d logic cells in the logic regions, %d outside; %d groups reach all but %d, which have under %d logic cells in a square of %.0f um" \
  $logic_cells $outside $base_groups $apart $least_cells $square_um]
if {$base_groups > $total_groups} {
  error "the reach needs $base_groups groups, more than the $total_groups of the plan"
}

# the remaining groups by the logic that each spot reaches
set count [lrepeat $base_groups 1]
for {set extra $base_groups} {$extra < $total_groups} {incr extra} {
  set best -1
  set best_index 0
  for {set k 0} {$k < $base_groups} {incr k} {
    set share [expr {double([lindex $groups $k 2]) / [lindex $count $k]}]
    if {$share > $best} {
      set best $share
      set best_index $k
    }
  }
  lset count $best_index [expr {[lindex $count $best_index] + 1}]
}

# spare cells, a tie cell for each group, all placed at the group's spot and then legalized with every
# other cell locked
set group_number 0
set spares {}
for {set k 0} {$k < $base_groups} {incr k} {
  lassign [lindex $groups $k] x y reached
  for {set copy 0} {$copy < [lindex $count $k]} {incr copy} {
    set group spare_g$group_number
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] ${group}_tie]
    set net [odb::dbNet_create $block ${group}_lo]
    [$tie findITerm L] connect $net
    lappend spares $tie
    foreach {role cell} $group_cells {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_R] ${group}_$role]
      if {$inst eq "NULL"} {
        error "cannot create ${group}_$role ($cell)"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![$iterm isClocked] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          $iterm connect $net
        }
      }
      lappend spares $inst
    }
    # copies at one spot stand 4 um apart, alternately east and west of it
    set offset [expr {4.0 * (($copy + 1) / 2) * ($copy % 2 ? 1 : -1)}]
    foreach inst [lrange $spares end-[expr {[llength $group_cells] / 2}] end] {
      $inst setLocation [ord::microns_to_dbu [expr {$x + $offset}]] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
    }
    puts [format "group %s at %.2f %.2f, reaching %d logic cells" $group $x $y $reached]
    incr group_number
  }
}

remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
global_connect

# clock of each register, by its clock pin's net traced up the tree to a port
proc clock_root {net} {
  for {set step 0} {$step < 40} {incr step} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} {
      return [$port getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      return ""
    }
    set input ""
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

# registers at either end of a path between the two clocks
# A spare flop on such a register's leaf would load it and move the clock-alignment window, so those
# leaves take no spare flop. Nets are marked with the clocks whose registers reach them, forward
# through gates; a register whose data comes from the other clock captures a crossing, and the
# registers found backward from its inputs launch it.
proc crossing_registers {block} {
  set clock_of {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {[[$inst getMaster] isSequential] && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
      dict set clock_of $inst [clock_root [$pin getNet]]
    }
  }
  set reach {}
  set stack {}
  dict for {inst clock} $clock_of {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [list [$iterm getNet] $clock]
      }
    }
  }
  while {[llength $stack]} {
    lassign [lindex $stack end] net clock
    set stack [lrange $stack 0 end-1]
    if {[dict exists $reach $net $clock]} {
      continue
    }
    dict set reach $net $clock 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $clock_of $inst] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [list [$output getNet] $clock]
        }
      }
    }
  }
  set crossing {}
  dict for {inst clock} $clock_of {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL" || ![dict exists $reach [$iterm getNet]]} {
        continue
      }
      foreach other [dict keys [dict get $reach [$iterm getNet]]] {
        if {$other ne $clock && $other ne ""} {
          dict set crossing $inst 1
          dict set capture $inst $other
        }
      }
    }
  }
  dict for {inst other} [expr {[info exists capture] ? $capture : {}}] {
    set seen {}
    set stack {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set source [$iterm getInst]
        if {[dict exists $clock_of $source]} {
          if {[dict get $clock_of $source] eq $other} {
            dict set crossing $source 1
          }
          continue
        }
        if {[[$source getMaster] getType] ne "CORE"} {
          continue
        }
        foreach input [$source getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend stack [$input getNet]
          }
        }
      }
    }
  }
  dict keys $crossing
}

set crossing_leaves {}
set crossing_registers [crossing_registers $block]
foreach inst $crossing_registers {
  dict set crossing_leaves [[$inst findITerm CLK] getNet] 1
}
puts "registers at the ends of paths between clocks: [llength $crossing_registers], on [dict size $crossing_leaves] clock nets"

# A leaf behind a clock gate is clocked only while the gate is open, so a spare flop there could not
# take a fix that needs the clock in every cycle.
proc behind_gate {net} {
  for {set step 0} {$step < 40} {incr step} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      return 0
    }
    if {[string match ICG* [[$source getMaster] getName]]} {
      return 1
    }
    set input [$source findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# spare flops on the clock leaf of the nearest functional register
# A leaf net is a clock net driven by a buffer of the tree, so that a later fix takes the register
# without a change to the tree.
set registers {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }

  # A clock gate's own clock net lies high in the tree, where a spare flop would be clocked early.
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && ![dict exists $crossing_leaves $net] && ![behind_gate $net]} {
    lappend registers [list {*}[$inst getLocation] $net]
  }
}
# With gated registers left out, the spares of a queue area all find one ungated leaf, and six spare
# flops there moved its registers by 2.7 ps; a leaf takes at most two.
set leaves {}
foreach inst $spares {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  set distance 1e12
  foreach register $registers {
    lassign $register rx ry net
    set d [expr {abs($rx - $x) + abs($ry - $y)}]
    if {[dict exists $leaves $net] && [dict get $leaves $net] >= 2} {
      continue
    }
    if {$d < $distance} {
      set distance $d
      set nearest $net
    }
  }
  [$inst findITerm CLK] connect $nearest
  dict incr leaves $nearest
  puts [format "spare flop %s on %s, %.1f um from its nearest register" [$inst getName] [$nearest getName] [ord::dbu_to_microns $distance]]
}

# no start cell moved, resized or removed
set moved 0
foreach name [array names was] {
  set inst [$block findInst $name]
  if {[string match FILLER* $name]} {
    continue
  }
  if {$inst eq "NULL"} {
    error "start cell $name is gone"
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $was($name)} {
    incr moved
    puts "changed: $name"
  }
}
if {$moved} {
  error "$moved start cells changed"
}

# new nets and the clock leaves with new sinks routed, every other wire kept
foreach net [dict keys $leaves] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "clock leaves with spare flops: [dict size $leaves]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_spares_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

# wiring against the start: new nets, the leaves with spare flops, and neighbours that the router moved
# No other clock net may be routed again, since that would move the clock arrivals.
set moved_signal {}
set moved_clock {}
set new_nets 0
dict for {name text} [wiring $block] {
  if {![dict exists $start_wiring $name]} {
    incr new_nets
    continue
  }
  if {[dict get $start_wiring $name] eq $text} {
    continue
  }
  set net [$block findNet $name]
  if {[dict exists $leaves $net]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend moved_clock $name
  } else {
    lappend moved_signal $name
  }
}
puts [format "nets routed again: %d new, %d clock leaves with spare flops, %d other clock nets (%s), %d other nets (%s)" \
  $new_nets [dict size $leaves] [llength $moved_clock] [join $moved_clock {, }] [llength $moved_signal] [join [lrange $moved_signal 0 9] {, }]]

# clock arrivals against the start
# The router may move a clock net beside a new wire, and a leaf with a spare flop carries more load.
# Either moves the arrivals a little; more than 2 ps at a register would need a look at the window.
set largest 0
set largest_pin ""
set moved_arrivals 0
dict for {key arrival} [clock_arrivals] {
  if {![dict exists $start_arrivals $key]} {
    continue
  }
  set change [expr {$arrival - [dict get $start_arrivals $key]}]
  if {abs($change) > 0.05} {
    incr moved_arrivals
  }
  if {abs($change) > abs($largest)} {
    set largest $change
    set largest_pin [join $key " at "]
  }
}
puts [format "clock arrivals against the start: %d of %d moved by over 0.05 ps, the most %.3f ps at %s" \
  $moved_arrivals [dict size $start_arrivals] $largest $largest_pin]
if {abs($largest) > 2.0} {
  error "a register's clock arrival moved by more than 2 ps"
}

# figures of the plan
set types {}
set area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  dict incr types [regsub {_ASAP7_75t_R$} [$master getName] {}]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "spares: %d groups, %d cells, %.2f%% of %d standard cells, %.1f um2, %.4f um2 a cell on average" \
  $group_number [llength $spares] [expr {100.0 * [llength $spares] / $standard_cells}] $standard_cells $area [expr {$area / [llength $spares]}]]
puts "spares by type: [join [lmap {type number} $types {list $type $number}] {, }]"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
