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

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# arrival at each pin of the worst hold path, over both modes and corners
proc hold_path {args} {
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack {*}$args] 0]
  set arrival {}
  foreach point [get_property $path points] {
    dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  list [get_property $path slack] $arrival
}

# timing from the routed wires, with the parasitics read ahead of the constraints as sign-off reads them
# One read serves the scenes of both modes.
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_b0.spef
  read_spef $::env(RESULTS_DIR)/eco_b0.spef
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

# clock arrival at every register, midway between early and late, at both corners
proc clock_arrivals {} {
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

# worst setup and hold of each port group, in each mode at each corner
proc port_timing {layout} {
  foreach {group selection} $::port_groups {
    foreach scene {slow fast shift_slow shift_fast} {
      foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -scenes $scene {*}$selection] 0]
        if {$path eq ""} {
          puts [format "timing %s %-10s %-12s %s   none" $layout $scene $group [expr {$delay eq "max" ? "setup" : "hold "}]]
          continue
        }
        puts [format "timing %s %-10s %-12s %s %7.1f ps  %s -> %s" $layout $scene $group \
          [expr {$delay eq "max" ? "setup" : "hold "}] [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}

# both sign-off modes at both corners
# The flow's environment leaves scan_en free for the final steps. Here each mode holds it as sign-off
# does, and the constraints are read once, so that A0 and B0 are timed from the same reference register.
define_process_corner -ext_model_index 0 X
extract
read_spef -name routed $::env(RESULTS_DIR)/eco_b0.spef
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc -mode func $::env(SDC_FILE)
set reference [get_full_name [lindex [at_mean_arrival clk] end]]
set shift_sdc [string map {bpu_func_b0 bpu_shift_b0} $::env(SDC_FILE)]
if {$shift_sdc eq $::env(SDC_FILE) || ![file exists $shift_sdc]} {
  error "no shift mode constraints beside $::env(SDC_FILE)"
}
read_sdc -mode shift $shift_sdc
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES) -spef routed
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) -spef routed
set_mode func
puts "port budgets count from $reference in both layouts"

set port_groups [list \
  request [list -from [get_ports {req_valid req_addr* req_id* req_wrap req_mask*}]] \
  prediction [list -to [get_ports {req_ready pred_*}]] \
  update [list -from [get_ports {upd_valid upd_addr* upd_id* upd_wrap upd_dir* upd_mask* upd_provider*}]] \
  upd_ready [list -to [get_ports upd_ready]] \
  redirect [list -from [get_ports rdr_*]] \
  design {}]
port_timing A0
set a0_arrivals [clock_arrivals]
set a0_wiring [wiring $block]
set a0_wiring_faults [check_wiring]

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
# Every buffer between an update port and the logic belongs to the west route. On each input branch the
# last one before the logic stays where it is as the port's buffer, and on the worst hold path from the
# port so do as many before it as hold needs, by the A0 timing, once the port drives that tail
# directly. The tail lies in the south strip west of the hub, and its wire back east gives the new
# short path its hold delay without a new cell. upd_ready keeps the buffer next to its gate, those that
# also drive other logic, and, by the same rule, as many after them as hold to the port needs.
# The tail is chosen for the flow's hold margin plus 5 ps of predicted slack, from the worse of the two
# modes. The prediction leaves out the new wire to the pin and the difference between this session's
# reference register and those that sign-off picks at each corner, and was up to 2.3 ps high.
set hold_target [expr {$::env(HOLD_SLACK_MARGIN) + 5}]

# Each update input gets a buffer by its pin, so that the long wire west to the tail is driven inside
# the block. Without it the port alone drives that wire, which the timing model lumps at the port and
# times 10 to 13 ps away from the layout. The buffer's delay counts toward each tail's hold, at 11 ps,
# just under the fast corner's least delay of the cell in its library tables.
set pin_buffer_cell BUFx6f_ASAP7_75t_R
set pin_buffer_credit 11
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

    lassign [hold_path -from [get_ports $port]] slack arrival
    set start [lindex [dict values $arrival] 0]
    set on_path {}
    foreach inst $tree {
      if {[dict exists $arrival [signal_pin $inst 0]]} {
        lappend on_path [list [dict get $arrival [signal_pin $inst 0]] $inst]
      }
    }
    set tail {}
    set predicted $slack
    foreach step [lreverse [lsort -real -index 0 $on_path]] {
      lassign $step at inst
      set tail [linsert $tail 0 $inst]
      set predicted [expr {$slack - ($at - $start) + $pin_buffer_credit}]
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

    # The chain runs from the port back to the gate. Where it branches to other logic, the buffer that
    # drives the branch and those before it stay, so that no other path changes.
    set last [expr {[llength $chain] - 1}]
    for {set index 0} {$index < $last} {incr index} {
      set out [signal_net [lindex $chain $index] 1]
      if {[llength [$out getITerms]] + [llength [$out getBTerms]] > 2} {
        set last $index
      }
    }
    lassign [hold_path -to [get_ports $port]] slack arrival
    set end [lindex [dict values $arrival] end]
    set predicted [expr {$slack - ($end - [dict get $arrival [signal_pin [lindex $chain $last] 1]])}]
    while {$predicted < $hold_target && $last > 0} {
      incr last -1
      set predicted [expr {$slack - ($end - [dict get $arrival [signal_pin [lindex $chain $last] 1]])}]
    }
    lappend kept {*}[lrange $chain $last end]
    lappend repeaters {*}[lrange $chain 0 $last-1]
    puts [format "%-17s %2d repeaters, %d kept, hold %6.1f ps in A0, %6.1f ps predicted" \
      $port [llength $chain] [expr {[llength $chain] - $last}] $slack $predicted]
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

# pins as placed, after snapping to the M5 tracks
set centres {}
set west [$die xMax]
set east [$die xMin]
foreach port $update {
  foreach bpin [[$block findBTerm $port] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin]} {
        error "$port is not on the south edge"
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      set west [expr {min($west, [$box xMin])}]
      set east [expr {max($east, [$box xMax])}]
    }
  }
}
set centres [lsort -integer $centres]
set gaps [lmap left [lrange $centres 0 end-1] right [lrange $centres 1 end] {expr {$right - $left}}]
set third [expr {[$die dx] / 3}]
puts [format "update pins: %d, centres from %.3f to %.3f um (%.3f um apart at the ends), every %.3f to %.3f um, on M5; middle third %.3f to %.3f um" \
  [llength $centres] [ord::dbu_to_microns [lindex $centres 0]] [ord::dbu_to_microns [lindex $centres end]] \
  [ord::dbu_to_microns [expr {[lindex $centres end] - [lindex $centres 0]}]] \
  [ord::dbu_to_microns [tcl::mathfunc::min {*}$gaps]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$gaps]] \
  [ord::dbu_to_microns [expr {[$die xMin] + $third}]] [ord::dbu_to_microns [expr {[$die xMax] - $third}]]]
if {[llength $centres] != [llength $update] || $west < [$die xMin] + $third || $east > [$die xMax] - $third} {
  error "the update pins reach outside the middle third of the south edge"
}

# west route
# remove_buffers with no name would take every buffer in the design, clock trees too.
set repeater_nets {}
foreach inst $repeaters {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend repeater_nets [[$iterm getNet] getName]
    }
  }
}
set repeater_nets [lsort -unique $repeater_nets]
if {[llength $repeaters]} {
  remove_buffers {*}[lmap inst $repeaters {$inst getName}]
}
foreach port $update {
  set net [[$block findBTerm $port] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# no old wire left on the nets of the removed repeaters
set port_nets [lmap port $update {[[$block findBTerm $port] getNet] getName}]
set merged 0
foreach name $repeater_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr merged
  if {$name ni $port_nets || [$net getWire] ne "NULL"} {
    error "$name of a removed repeater keeps its net or its wire"
  }
}
puts "nets of the removed repeaters: [llength $repeater_nets], [expr {[llength $repeater_nets] - $merged}] deleted, $merged kept as update port nets with no wire"

# buffer at each update input pin
set pin_master [[ord::get_db] findMaster $pin_buffer_cell]
set pin_buffers {}
set pin_nets {}
set pin_ports {}
foreach port $update {
  set bterm [$block findBTerm $port]
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set name [string map {[ _ ] {}} $port]
  set inst [odb::dbInst_create $block $pin_master ${name}_pin_buffer]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $buffered
    }
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$die yMin]
  $inst setPlacementStatus PLACED
  lappend pin_buffers $inst
  lappend pin_nets [$buffered getName]
  lappend pin_ports $port
}

# only the new buffers are legalized
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $pin_buffers} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
set distance 0
foreach inst $pin_buffers port $pin_ports {
  set bterm [$block findBTerm $port]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lassign [$inst getLocation] x y
  set distance [expr {max($distance, abs($x - [$box xMin]) + abs($y - [$die yMin]))}]
}
puts [format "pin buffers: %d %s, at most %.2f um from their pins" [llength $pin_buffers] $pin_buffer_cell [ord::dbu_to_microns $distance]]

# The partitions' clock trunk runs on M6 along the south strip, where the tails stand. The new wires are
# kept below it, because on the next M6 tracks they added 1.7 fF to the trunk and moved the partitions'
# clock arrivals by up to 1.9 ps.
set_net_routing -layers M2-M5 [get_nets [lmap name [concat $port_nets $pin_nets] {string map {[ \\[ ] \\]} $name}]]
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_b0_drc.rpt -verbose 1
extract
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# setup, and hold on the new short paths, should the tails fall short
# The repairs may change the update nets and their kept repeaters alone. Every other net and cell is
# marked to be left alone, so that no repair reaches a request, prediction or redirect path, and every
# A0 cell is locked, so that legalization places only new and resized cells.
set open [concat $kept $pin_buffers [lmap port $update {[$block findBTerm $port] getNet}] [lmap inst $kept {signal_net $inst 1}] \
  [lmap name $pin_nets {$block findNet $name}]]
set closed {}
foreach object [concat [$block getNets] [$block getInsts]] {
  if {$object ni $open && ![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend closed $object
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[info exists was([$inst getName])]} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set update_setup [tcl::mathfunc::min {*}[lmap selection {update upd_ready} {
  get_property [lindex [find_timing_paths -path_delay max -sort_by_slack {*}[dict get $port_groups $selection]] 0] slack
}]]
set update_hold [tcl::mathfunc::min {*}[lmap selection {update upd_ready} {
  get_property [lindex [find_timing_paths -path_delay min -sort_by_slack {*}[dict get $port_groups $selection]] 0] slack
}]]
puts [format "update paths after routing: setup %.1f ps, hold %.1f ps" $update_setup $update_hold]
global_route -start_incremental
if {$update_setup < 0} {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
}
if {$update_hold < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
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
foreach object $closed {
  $object setDoNotTouch 0
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_b0_drc.rpt -verbose 1
extract
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -from [get_ports upd_*] -format end -group_path_count 5 -digits 1
report_checks -path_delay max -from [get_ports upd_*] -format end -group_path_count 5 -digits 1
foreach object $held {
  $object setDoNotTouch 0
}

# wiring: the update nets routed anew, no clock net moved, no dead end, no antenna fault
# The router may move a neighbour to make way, and a clock net moved so would shift the clock arrivals.
set b0_wiring [wiring $block]
set update_nets [concat $port_nets $pin_nets [lmap inst $kept {[signal_net $inst 1] getName}]]
set rerouted {update {} clock {} other {}}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $b0_wiring $name] && [dict exists $a0_wiring $name] && [dict get $a0_wiring $name] eq [dict get $b0_wiring $name]} {
    continue
  }
  if {![dict exists $b0_wiring $name]} {
    if {[dict exists $a0_wiring $name] || $name in $port_nets} {
      error "$name has no wire"
    }
  } elseif {$name in $update_nets} {
    dict lappend rerouted update $name
  } elseif {[$net getSigType] eq "CLOCK"} {
    dict lappend rerouted clock $name
  } else {
    dict lappend rerouted other $name
  }
}
puts [format "nets routed again: %d update, %d clock, %d other (%s)" [llength [dict get $rerouted update]] \
  [llength [dict get $rerouted clock]] [llength [dict get $rerouted other]] [join [lrange [dict get $rerouted other] 0 19] {, }]]
set wiring_faults [check_wiring]
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
set antenna_faults [check_antennas]
puts "wiring faults (opens, dead ends, rings): $wiring_faults in B0, $a0_wiring_faults in A0; antenna faults $antenna_faults, on $antenna_layers layers with antenna rules"
if {[llength [dict get $rerouted clock]]} {
  error "the router moved clock nets: [join [dict get $rerouted clock] {, }]"
}
if {$wiring_faults > 0 || $antenna_faults > 0} {
  error "the routed ECO has wiring or antenna faults"
}

# clock arrivals and port paths against A0
set moved_arrivals 0
set largest 0
set largest_pin ""
set b0_arrivals [clock_arrivals]
dict for {key arrival} $b0_arrivals {
  if {![dict exists $a0_arrivals $key]} {
    error "no A0 clock arrival at [join $key { at }]"
  }
  set change [expr {$arrival - [dict get $a0_arrivals $key]}]
  if {abs($change) > 0.05} {
    incr moved_arrivals
  }
  if {abs($change) > abs($largest)} {
    set largest $change
    set largest_pin [join $key " at "]
  }
}
set reference_change [lmap scene {slow fast} {
  format %.3f [expr {[dict get $b0_arrivals [list $reference $scene]] - [dict get $a0_arrivals [list $reference $scene]]}]
}]
puts [format "clock arrivals against A0: %d of %d moved by over 0.05 ps, the most %.3f ps at %s; reference %s moved %s ps (slow, fast)" \
  $moved_arrivals [dict size $a0_arrivals] $largest $largest_pin $reference [join $reference_change {, }]]
port_timing B0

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
set limit [expr {int(0.03 * $standard_cells)}]
puts [format "cells: %d in A0, %d added, %d removed, %d moved, %d resized; %d changed against a limit of %d (3%%)" \
  $standard_cells $added $removed $moved $resized $changed $limit]
if {$changed > $limit} {
  error "the ECO changes more than 3% of the top's cells"
}

set_mode func
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
