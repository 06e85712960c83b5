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
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]

proc ports_named {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]}
}

proc signal_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# timing from the routed wires, with the parasitics read ahead of the constraints as sign-off reads them
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_b0.spef
  read_spef $::env(RESULTS_DIR)/eco_b0.spef
}

define_process_corner -ext_model_index 0 X
extract
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A0 state of every cell, for the change count
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set was([$inst getName]) [list [$master getName] [$inst getLocation]]
    incr standard_cells
  }
}

# repeaters of the update bus
# Every buffer between an update port and the logic belongs to the west route. On each branch the last
# one before the logic stays where it is as the port's buffer, and on the worst hold path from the port
# so do as many before it as hold at the fast corner needs, by the A0 timing, once the port drives that
# tail directly. The rest are removed. The tail lies in the south strip west of the hub, and its wire
# back east gives the new short path its hold delay without a new cell.
# The tail is chosen for the flow's hold margin plus 5 ps of predicted slack. The prediction leaves out
# the new wire from the pin and the move of the reference clock arrival, and was up to 2.3 ps high.
set hold_target [expr {$::env(HOLD_SLACK_MARGIN) + 5}]
set update [ports_named $block {upd_*}]
set repeaters {}
set kept {}
foreach port $update {
  set bterm [$block findBTerm $port]
  if {[$bterm getIoType] eq "INPUT"} {
    set tree {}
    set ends {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer $inst]} {
          continue
        }
        set out [signal_net $inst 1]
        lappend tree $inst
        foreach load [$out getITerms] {
          if {[$load isInputSignal] && ![is_buffer [$load getInst]]} {
            lappend ends $inst
            break
          }
        }
        lappend nets $out
      }
    }

    set path [lindex [find_timing_paths -path_delay min -from [get_ports $port] -scenes fast] 0]
    set slack [get_property $path slack]
    set arrival {}
    foreach point [get_property $path points] {
      dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set start [lindex [dict values $arrival] 0]
    set on_path {}
    foreach inst $tree {
      if {[dict exists $arrival [input_pin $inst]]} {
        lappend on_path [list [dict get $arrival [input_pin $inst]] $inst]
      }
    }
    set tail {}
    set predicted $slack
    foreach step [lreverse [lsort -real -index 0 $on_path]] {
      lassign $step at inst
      set tail [linsert $tail 0 $inst]
      set predicted [expr {$slack - ($at - $start)}]
      if {$predicted >= $hold_target} {
        break
      }
    }

    set keep [lsort -unique [concat $ends $tail]]
    lappend kept {*}$keep
    foreach inst $tree {
      if {$inst ni $keep} {
        lappend repeaters $inst
      }
    }
    puts [format "%-17s %2d repeaters, %d kept, hold %6.1f ps in A0, %6.1f ps predicted" \
      $port [llength $tree] [llength $keep] $slack $predicted]
  } else {
    set chain {}
    set net [$bterm getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![is_buffer $driver]} {
        break
      }
      lappend chain $driver
      set net [signal_net $driver 0]
    }
    if {[llength $chain] == 0} {
      error "$port has no output buffer"
    }
    lappend kept [lindex $chain end]
    lappend repeaters {*}[lrange $chain 0 end-1]
    puts [format "%-17s %2d repeaters, 1 kept" $port [llength $chain]]
  }
}
puts "update ports [llength $update], repeaters to remove [llength $repeaters], kept [llength $kept]"
if {[llength $update] == 0 || [llength $kept] < [llength $update]} {
  error "the update bus was not found as expected"
}

# clock tree and registers untouched
# The marks are taken off again before the database is written, so that B0 keeps A0's.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    lappend held $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
        lappend held $inst
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
    lappend held $inst
  }
}
set held [lsort -unique $held]
foreach object $held {
  $object setDoNotTouch 1
}
puts "clock nets, clock cells and registers held: [llength $held]"

remove_fillers
global_route -start_incremental

# update pins in the middle third of the south edge, centred below the update input registers
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set sum 0
set registers 0
foreach inst [$block getInsts] {
  if {[string match u_update.u0_* [$inst getName]]} {
    set sum [expr {$sum + [ord::dbu_to_microns [lindex [$inst getLocation] 0]]}]
    incr registers
  }
}
if {$registers == 0} {
  error "no update input registers found"
}
set centre [expr {$sum / $registers}]
set pitch 0.432
set from [expr {$centre - [llength $update] * $pitch / 2}]
set to [expr {$centre + [llength $update] * $pitch / 2}]
if {$from < $die_width / 3 || $to > 2 * $die_width / 3} {
  error "the update pins would reach outside the middle third of the south edge"
}
set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set index 0
foreach port $update {
  set along [ord::microns_to_dbu [expr {$from + ($index + 0.5) * $pitch}]]
  set nearest [lindex $grid 0]
  foreach track $grid {
    if {abs($track - $along) < abs($nearest - $along)} {
      set nearest $track
    }
  }
  place_pin -pin_name $port -layer M5 -location [list [ord::dbu_to_microns $nearest] [ord::dbu_to_microns [$die yMin]]] -force_to_die_boundary
  incr index
}
puts [format "update pins from %.2f to %.2f um on M5, every %.3f um" $from $to $pitch]

# west route
# remove_buffers with no name would take every buffer in the design, clock trees too.
if {[llength $repeaters]} {
  remove_buffers {*}[lmap inst $repeaters {$inst getName}]
}
foreach port $update {
  set net [[$block findBTerm $port] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_b0_drc.rpt -verbose 1
extract
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# setup, and hold on the new short paths, should the tails fall short
# Every A0 cell is locked, so that the repairs move none and legalization places only new and resized
# cells. Each repair runs only on a miss, since the router's hold repair would also pad the A0 paths that
# meet hold narrowly. Hold is repaired below 5 ps, under the A0 paths' own worst, so that only the paths
# that the ECO made short are touched.
set hold_floor 5
set locked {}
foreach inst [$block getInsts] {
  if {[info exists was([$inst getName])]} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
}
if {[sta::worst_slack -min] < $hold_floor} {
  repair_timing -hold -hold_margin $hold_floor
}
foreach {inst status} $locked {
  if {[lindex $was([$inst getName]) 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_b0_drc.rpt -verbose 1
extract
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -from [get_ports upd_*] -format end -group_path_count 5 -scenes fast -digits 1
report_checks -path_delay max -from [get_ports upd_*] -format end -group_path_count 5 -scenes slow -digits 1
foreach object $held {
  $object setDoNotTouch 0
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

# change count against the budget
set added 0
set moved 0
set resized 0
set present 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set name [$inst getName]
  incr present
  if {![info exists was($name)]} {
    incr added
    continue
  }
  lassign $was($name) cell location
  if {$cell ne [$master getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set removed [expr {$standard_cells + $added - $present}]
set changed [expr {$added + $removed + $moved}]
set limit [expr {0.03 * $standard_cells}]
puts [format "cells: %d in A0, %d added, %d removed, %d moved, %d resized; %d changed against a limit of %.0f (3%%)" \
  $standard_cells $added $removed $moved $resized $changed $limit]
if {$changed > $limit} {
  error "the ECO changes more than 3% of the top's cells"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
