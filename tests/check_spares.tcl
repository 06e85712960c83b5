set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(CHECK_SPARES_DEF)
set reach_um 20.0
set square_um 18.0
set least_cells 6
set misses 0

proc report {item figure limit passed} {
  global misses
  puts [format "%-10s %-58s %-44s %s" $item $figure $limit [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} {
    incr misses
  }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
if {[info exists ::env(CHECK_SPARES_TABLE_LEF)]} {
  read_lef $::env(CHECK_SPARES_TABLE_LEF)
}
read_def $def_file
set block [ord::get_db_block]
source [file dirname [info script]]/../flow/spare_regions.tcl
set level [$block getName]

# the plan's group of each level, by master
set plan [dict create \
  bpu_table {NAND2x1 1 NOR2x1 1 AOI21x1 1 AOI22x1 2 AOI221x1 1 OAI21x1 1 XOR2x1 1 INVx2 2 BUFx2 1 BUFx4 1 SDFHx1 1 TIELOx1 1} \
  bpu {NAND2x1 2 NOR2x1 1 AOI22x1 1 AOI221x1 1 OAI22x1 1 XOR2x1 1 INVx2 3 BUFx2 1 BUFx4 1 SDFHx1 1 TIELOx1 1}]
set plan_groups [dict create bpu_table 30 bpu 30]
set groups_by_share [expr {[info exists ::env(CHECK_SPARES_GROUPS)] && $::env(CHECK_SPARES_GROUPS) eq "share"}]
if {![dict exists $plan $level]} {
  error "$def_file holds $level, neither bpu nor bpu_table"
}
set group_plan [dict get $plan $level]
puts "spares of $level in $def_file"

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# cells of the start layout and the spares
set spares {}
set taken_spares {}
set taken_tied {}
set standard 0
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lappend spares $inst
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(FILLER|TAP|PHY)} $name] \
      || [regexp {^(DECAP|FILL|TAPCELL)} [$master getName]]} {
    continue
  }
  incr standard
  if {[$master getType] ne "CORE" || [regexp {^(BUF|INV|HB|CKINV|ICG|TIE)} [$master getName]]} {
    continue
  }
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {!$clock_cell} {
    lappend logic $inst
  }
}

# share and mix
set groups {}
foreach inst $spares {
  if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    report name "[$inst getName] has no group number" "spare_gN_ROLE" 0
    continue
  }
  dict lappend groups $group $inst
}
# A level smaller than C0's takes the largest number of groups within 3% of its standard cells.
if {$groups_by_share} {
  set group_size [tcl::mathop::+ {*}[dict values $group_plan]]
  dict set plan_groups $level [expr {min([dict get $plan_groups $level], int(0.03 * $standard / $group_size))}]
}
set share [expr {100.0 * [llength $spares] / $standard}]
report share [format "%d spare cells, %.2f%% of %d standard cells" [llength $spares] $share $standard] "1% to 3%" \
  [expr {$share >= 1.0 && $share <= 3.0}]
report groups "[dict size $groups] groups" "[dict get $plan_groups $level] by the plan" [expr {[dict size $groups] == [dict get $plan_groups $level]}]
set wrong_mix {}
dict for {group members} $groups {
  set mix {}
  foreach inst $members {
    dict incr mix [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
  }
  foreach {cell count} $group_plan {
    if {![dict exists $mix $cell] || [dict get $mix $cell] != $count} {
      lappend wrong_mix spare_g$group
      break
    }
  }
  if {[dict size $mix] != [dict size $group_plan]} {
    lappend wrong_mix spare_g$group
  }
}
set wrong_mix [lsort -unique $wrong_mix]
report mix "[llength $wrong_mix] groups differ from the plan [lrange $wrong_mix 0 4]" [join [lmap {cell count} $group_plan {format "%s %s" $count $cell}] ", "] \
  [expr {[llength $wrong_mix] == 0}]

# ties: every input of a free spare on its group's tie net, which drives spares of the group alone
# A spare whose output drives a load is taken by a fix and is left out.
set untied {}
set replaced {}
set taken 0
foreach inst $spares {
  regexp {^spare_g([0-9]+)_} [$inst getName] -> group
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
  }
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || [$net getName] ne "spare_g${group}_lo"} {
      lappend untied "[$inst getName] drives no spare_g${group}_lo"
      continue
    }
    # A gate that a fix replaced may stand on a tie net, with every output open.
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[string match spare_* [$load getName]]} {
        continue
      }
      set open 1
      foreach pin [$load getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
          set open 0
        }
      }
      if {$open} {
        dict set replaced [$load getName] 1
      } else {
        lappend untied "spare_g${group}_lo reaches [$load getName], which drives a load"
      }
    }
    continue
  }
  if {$used} {
    incr taken
    lappend taken_spares $inst
    # A taken spare may keep an input on a tie, as an AOI221 serving as an AOI22 keeps C: listed.
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_g*_lo [[$iterm getNet] getName]]} {
        lappend taken_tied "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "spare_g${group}_lo"} {
      lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report ties "[llength $untied] faults [lrange $untied 0 3]; $taken spares taken, [dict size $replaced] gates replaced" \
  "inputs on the group's TIELO, outputs open" [expr {[llength $untied] == 0}]
foreach name [dict keys $replaced] {
  puts "  replaced: $name, inputs tied, outputs open"
}
foreach pin $taken_tied {
  puts "  taken, input left on its tie: $pin"
}

# spare flops: clocked from a leaf of the tree, outside the chains
set flop_faults {}
set clocks {}
foreach inst $spares {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    lappend flop_faults "[$inst getName] has no clock net"
    continue
  }
  set source [driver $net]
  if {$source eq "NULL" || ![regexp {^(BUF|CKBUF)} [[[$source getInst] getMaster] getName]]} {
    lappend flop_faults "[$inst getName] is not on a leaf of the tree"
    continue
  }
  # a gated leaf clocks its spare only while the gate is open, which a fix cannot count on
  set root $net
  set gate ""
  for {set step 0} {$step < 40} {incr step} {
    set source [driver $root]
    if {$source eq "NULL"} {
      break
    }
    if {[string match ICG* [[[$source getInst] getMaster] getName]]} {
      set gate [[$source getInst] getName]
      break
    }
    set input [[$source getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set root [$input getNet]
  }
  if {$gate ne ""} {
    lappend flop_faults "[$inst getName] is behind clock gate $gate"
    continue
  }
  set port [lindex [$root getBTerms] 0]
  dict incr clocks [expr {$port eq "" ? [$root getName] : [$port getName]}]
  foreach pin {SI SE D} {
    set pin_net [[$inst findITerm $pin] getNet]
    if {$pin_net eq "NULL" || ![string match spare_g*_lo [$pin_net getName]]} {
      lappend flop_faults "[$inst getName]/$pin is not tied"
    }
  }
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
    lappend flop_faults "[$inst getName]/QN drives [llength [$output getITerms]] pins"
  }
}
report flops "[llength $flop_faults] faults [lrange $flop_faults 0 3]; clocks [join [lmap {clock count} $clocks {format "%s %d" $clock $count}] {, }]" \
  "ungated leaf clock, D SI SE tied, not in a chain" [expr {[llength $flop_faults] == 0}]

# floorplan: no spare in a region, on a macro's keep-out, or off the rows
set astray {}
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set left [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    set bottom [expr {$halo eq "NULL" ? 0 : [$halo yMin]}]
    set right [expr {$halo eq "NULL" ? 0 : [$halo xMax]}]
    set top [expr {$halo eq "NULL" ? 0 : [$halo yMax]}]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  }
}
foreach inst $spares {
  set box [$inst getBBox]
  foreach area [concat $fences $keepouts] {
    lassign $area name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend astray "[$inst getName] in $name"
    }
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend astray "[$inst getName] is [$inst getPlacementStatus]"
  }
}
report floorplan "[llength $astray] spares astray [lrange $astray 0 3]" "outside regions and macro keep-outs" [expr {[llength $astray] == 0}]

# reach: a logic cell with at least least_cells logic cells in the plan's square around it has a free
# spare of each type within the reach
set bin [ord::microns_to_dbu $square_um]
set reach [ord::microns_to_dbu $reach_um]
set regions [spare_regions $block]
set outside 0
set outside_cells {}
set in_regions {}
foreach inst $logic {
  lassign [centre $inst] x y
  if {[in_spare_regions $regions $x $y]} {
    lappend in_regions $inst
  } else {
    incr outside
    lappend outside_cells $inst
  }
}
set logic $in_regions
foreach inst $logic {
  lassign [centre $inst] x y
  dict lappend logic_bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y]
}
set spare_types {}
foreach inst $spares {
  set type [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
  if {$type eq "TIELOx1" || $inst in $taken_spares} {
    continue
  }
  dict lappend spare_types $type [centre $inst]
}
set regional 0
set stray 0
set short {}
set worst 0
foreach inst $logic {
  lassign [centre $inst] x y
  set bx [expr {$x / $bin}]
  set by [expr {$y / $bin}]
  set around 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
      if {![dict exists $logic_bins $key]} {
        continue
      }
      foreach point [dict get $logic_bins $key] {
        lassign $point px py
        if {abs($px - $x) <= $bin / 2 && abs($py - $y) <= $bin / 2} {
          incr around
        }
      }
    }
  }
  if {$around < $least_cells} {
    incr stray
    puts "  apart: [$inst getName] with [expr {$around - 1}] logic cells around"
    continue
  }
  incr regional
  dict for {type points} $spare_types {
    set nearest 1e12
    foreach point $points {
      lassign $point px py
      set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $reach} {
      lappend short "[$inst getName] $type [format %.1f [ord::dbu_to_microns $nearest]] um"
    }
  }
}
# After a fix the free spares' reach is a figure for the next fix, not a target.
set reach_figure [format "%d of %d logic cells beyond reach of a free type, worst %.1f um; %d with under %d logic cells around, %d outside the regions" \
  [llength $short] $regional [ord::dbu_to_microns $worst] $stray $least_cells $outside]
if {$taken == 0} {
  report reach $reach_figure [format "every type within %.0f um" $reach_um] [expr {[llength $short] == 0}]
} else {
  puts [format "%-10s %-58s %-44s %s" reach $reach_figure "after a fix, for the next one" FIGURE]
}
foreach inst $taken_spares {
  lassign [$inst getLocation] x y
  puts [format "  taken: %s at %.2f %.2f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach line [lrange $short 0 9] {
  puts "  beyond reach: $line"
}

# free spares by type and place, for the next fix
if {[info exists ::env(CHECK_SPARES_LIST)]} {
  set list [open $::env(CHECK_SPARES_LIST) w]
  set title "Free spares of $::env(CHECK_SPARES_NAME)"
  puts $list "$title\n[string repeat = [string length $title]]\n"
  puts $list "Written by tests/check_spares.tcl from [file tail $def_file] of [$block getName]. Every spare below has"
  puts $list "its inputs on its group's tie net (``spare_gN_lo``) and its output open; spare flops hang on the clock"
  puts $list "leaf named. Places are the cell's lower-left corner in um.\n"
  set rows {}
  foreach inst $spares {
    if {$inst in $taken_spares} {
      continue
    }
    lassign [$inst getLocation] x y
    set clock ""
    if {[[$inst getMaster] isSequential]} {
      set clock [[[$inst findITerm CLK] getNet] getName]
    }
    lappend rows [list [$inst getName] [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}] \
      [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] $clock]
  }
  set rule "========================= ========= ========== ========== ================================"
  puts $list $rule
  puts $list [format "%-25s %-9s %-10s %-10s %s" Spare Type x y Clock]
  puts $list $rule
  foreach row [lsort -dictionary -index 0 $rows] {
    puts $list [string trimright [format "%-25s %-9s %-10s %-10s %s" {*}$row]]
  }
  puts $list $rule
  close $list
  puts "free spares: [llength $rows] listed in $::env(CHECK_SPARES_LIST)"
}

if {$misses} {
  puts "SPARES FAIL: $misses of the plan's items missed"
  exit 1
}
puts "SPARES PASS"
