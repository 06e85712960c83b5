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

proc instance_named {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, where one was expected"
  }
  return [lindex $found 0]
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc new_cell {master name location kind purpose} {
  global block new_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  dict set new_cells $name [list $kind $purpose]
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

proc connect {inst pins} {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# logic values by the cells' Liberty functions
# A net's leaves are the ports and registers that its value comes from. A register leaf stands for
# the stored value, which its QN pin gives inverted.
proc output_expression {master pin} {
  global output_expressions
  set key $master/$pin
  if {![info exists output_expressions($key)]} {
    set function [get_property [lindex [get_lib_pins */$key] 0] function]
    if {$function eq ""} {
      error "no Liberty function for $key"
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)} expression
    set output_expressions($key) [string map {* && + ||} $expression]
  }
  return $output_expressions($key)
}

proc leaves {net limit} {
  set found {}
  set seen {}
  set stack [list $net]
  set gates 0
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      lappend found [list port $port]
      continue
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return ""
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found [list register [$inst getName]]
      continue
    }
    if {[incr gates] > $limit} {
      return ""
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend stack [$input getNet]
      }
    }
  }
  lsort -unique $found
}

proc evaluate {net values} {
  global memo
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [set memo($net) [dict get $values [list port [$bterm getName]]]]
    }
  }
  set iterm [driver $net]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential]} {
    set state [dict get $values [list register [$inst getName]]]
    return [set memo($net) [expr {[string match QN* [[$iterm getMTerm] getName]] ? !$state : $state}]]
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set in([[$input getMTerm] getName]) [evaluate [$input getNet] $values]
    }
  }
  set memo($net) [expr [output_expression [$master getName] [[$iterm getMTerm] getName]]]
}

# nets of a register's D cone that carry a given function of the given leaves, or its complement
proc nets_carrying {register depth variables expected} {
  global memo
  set candidates {}
  set level [list [[$register findITerm D] getNet]]
  for {set step 0} {$step <= $depth} {incr step} {
    set next {}
    foreach net $level {
      if {$net in $candidates} {
        continue
      }
      lappend candidates $net
      set iterm [driver $net]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set level $next
  }
  set found {}
  foreach net $candidates {
    set support [leaves $net 64]
    set outside [expr {$support eq ""}]
    foreach leaf $support {
      if {$leaf ni $variables} {
        set outside 1
      }
    }
    if {$outside} {
      continue
    }
    set same 1
    set inverse 1
    for {set code 0} {$code < (1 << [llength $variables])} {incr code} {
      set values {}
      set bit 0
      foreach variable $variables {
        dict set values $variable [expr {($code >> $bit) & 1}]
        incr bit
      }
      array unset memo
      set value [evaluate $net $values]
      set want [apply $expected $values]
      if {$value != $want} {
        set same 0
      }
      if {$value == $want} {
        set inverse 0
      }
      if {!$same && !$inverse} {
        break
      }
    }
    if {$same} {
      lappend found [list $net 1]
    } elseif {$inverse} {
      lappend found [list $net 0]
    }
  }
  return $found
}

proc pick {found polarity what} {
  foreach item $found {
    if {[lindex $item 1] == $polarity} {
      return [lindex $item 0]
    }
  }
  error "no net carries $what"
}

# timing from the routed wires, with the parasitics read ahead of the constraints as sign-off reads them
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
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

# every net's pins, to find the nets that an edit touched
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [concat [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
      [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return $pins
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

# worst setup and hold into each group of endpoints, at both corners in functional mode
proc endpoint_timing {layout} {
  foreach {group pattern} $::endpoint_groups {
    set pins [get_pins -quiet $pattern]
    foreach scene {slow fast} {
      foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -scenes $scene -to $pins] 0]
        puts [format "timing %s %-5s %-18s %s %7.1f ps  %s" $layout $scene $group [expr {$delay eq "max" ? "setup" : "hold "}] \
          [get_property $path slack] [get_full_name [get_property $path startpoint]]]
      }
    }
  }
}

# both sign-off modes at both corners
# The flow's environment leaves scan_en free for the final steps. Here each mode holds it as sign-off
# does, and the constraints are read once, so that B0 and B1 are timed alike.
define_process_corner -ext_model_index 0 X
extract eco_b1_start
read_spef -name routed $::env(RESULTS_DIR)/eco_b1_start.spef
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc -mode func $::env(SDC_FILE)
set shift_sdc [string map {bpu_func_b0 bpu_shift_b0} $::env(SDC_FILE)]
if {$shift_sdc eq $::env(SDC_FILE) || ![file exists $shift_sdc]} {
  error "no shift mode constraints beside $::env(SDC_FILE)"
}
read_sdc -mode shift $shift_sdc
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES) -spef routed
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) -spef routed
set_mode func

set endpoint_groups {
  s5_dir_q         u_predict.s5_dir_q*/D
  s5_provider_q    u_predict.s5_provider_q*/D
  uq_valid_q       u_update.uq_valid_q*/D
  rdata_q          u_axi.rdata_q*/D
  pred_enable_q    u_axi.pred_enable_q*/D
}
endpoint_timing B0
set b0_arrivals [clock_arrivals]
set b0_wiring [wiring $block]
set b0_wiring_faults [check_wiring]
set b0_pins [net_pins $block]

# B0 state of every cell, for the change count
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set was([$inst getName]) [list [$master getName] [$inst getLocation]]
    incr standard_cells
  }
}

# register interface cells that the new register joins
set pred_enable [instance_named $block {u_axi.pred_enable_q*}]
set axi_reset [instance_named $block {u_axi_reset.reset_n_q*}]
set write_ready [instance_named $block {u_axi.write_ready_q*}]
set read_ready [instance_named $block {u_axi.read_ready_q*}]
set clock_leaf [[$pred_enable findITerm CLK] getNet]
set scan_enable [[$pred_enable findITerm SE] getNet]
set chain_net [[$pred_enable findITerm QN] getNet]
set chain_next {}
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend chain_next $iterm
  }
}
if {[llength $chain_next] != 1} {
  error "[$pred_enable getName] feeds [llength $chain_next] scan inputs"
}
set chain_next [lindex $chain_next 0]
set net [[$pred_enable findITerm SI] getNet]
while {![llength [$net getBTerms]]} {
  set inst [[driver $net] getInst]
  set net [[$inst findITerm [expr {[[$inst getMaster] isSequential] ? "SI" : "A"}]] getNet]
}
set chain [[lindex [$net getBTerms] 0] getName]
puts "[$pred_enable getName]: clock [$clock_leaf getName] ([llength [$clock_leaf getITerms]] pins), scan enable [$scan_enable getName], chain from $chain on to [[$chain_next getInst] getName]"

# write and read selects of CTRL, and the register interface reset, found by their function
# CTRL is at address 0. Each is taken from the D cone of a CTRL register, so that the new register is
# written, reset and read by the same nets as PRED_EN.
set reset_leaf [list register [$axi_reset getName]]
set write_leaves [list [list register [$write_ready getName]] {port axi_awvalid} {port axi_wvalid}]
set read_leaves [list $reset_leaf [list register [$read_ready getName]] {port axi_arvalid}]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend write_leaves [list port "axi_awaddr\[$bit\]"]
  lappend read_leaves [list port "axi_araddr\[$bit\]"]
}
set found [nets_carrying $pred_enable 6 $write_leaves {{values} {
  set value 1
  dict for {leaf state} $values {
    set value [expr {$value && ([string match axi_awaddr* [lindex $leaf 1]] ? !$state : $state)}]
  }
  return $value
}}]
set write_select [pick $found 1 "the CTRL write select"]
set write_hold [pick $found 0 "the inverted CTRL write select"]
set found [nets_carrying $pred_enable 6 [list $reset_leaf] {{values} {expr {![dict get $values $::reset_leaf]}}}]
set reset_active [pick $found 1 "the register interface reset"]
set read_data_0 [instance_named $block {u_axi.rdata_q??0??$*}]
set found [nets_carrying $read_data_0 8 $read_leaves {{values} {
  set value 1
  dict for {leaf state} $values {
    set value [expr {$value && ([string match axi_araddr* [lindex $leaf 1]] ? !$state : $state)}]
  }
  return $value
}}]
set read_other [pick $found 0 "the inverted CTRL read select"]
puts "CTRL write select [$write_select getName], inverted [$write_hold getName]; reset [$reset_active getName]; inverted CTRL read select [$read_other getName]"

# hit bits of tables 1 to 5 at the provider selection
# Each hit bit crosses from its partition through a chain of repeaters, which may branch. Every net of
# the chain that drives hub logic gets its own mask gate, so that the logic keeps its wire. The gate
# takes the place of a repeater of up to 16 times the unit drive, and an AND2x2 there cost the provider
# paths 54 ps of setup where an AND2x6 costs 34.
set tables {1 2 3 4 5}
set hit_leaves {}
foreach table $tables {
  set partition [$block findInst u_table$table]
  for {set slot 0} {$slot < 8} {incr slot} {
    set nets [list [[$partition findITerm "res_hit\[$slot\]"] getNet]]
    set index 0
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend nets [output_net $inst]
        } else {
          lappend loads $iterm
        }
      }
      if {[llength $loads]} {
        lappend hit_leaves [list $table $slot $index $net $loads]
        incr index
      }
    }
    if {$index == 0} {
      error "u_table$table res_hit\[$slot\] reaches no logic"
    }
  }
}

# new cells
set new_cells {}
set pred_location [$pred_enable getLocation]
set flop_master [[$pred_enable getMaster] getName]
set previous $chain_net
set enabled {}
foreach table $tables {
  set bit [expr {$table + 3}]
  set flop [new_cell $flop_master "u_axi.table_disable_q\\\[$table\\\]\$_SDFFE_PP0P_" $pred_location register \
    "TBL_DIS bit $bit (table $table), on the chain from $chain after [$pred_enable getName]"]
  set next [new_cell AOI221x1_ASAP7_75t_R u_axi.table_disable_load_$table $pred_location "register load" \
    "TBL_DIS bit $bit load: reset, write of CTRL, hold"]
  set port [$block findBTerm "axi_wdata\[$bit\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net "axi_wdata\[$bit\]"]
    $port connect $port_net
  }
  if {[llength [$port_net getITerms]]} {
    error "axi_wdata\[$bit\] is read in B0"
  }
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set inverter [new_cell INVx4_ASAP7_75t_R axi_wdata_${bit}_pin_inverter [list [$box xMin] [$box yMin]] "write data" \
    "axi_wdata\[$bit\] at its pin, inverted for the load"]
  set inverted [new_net axi_wdata_${bit}_inverted]
  set enable [new_net u_axi.table_enabled_$table]
  set load [new_net u_axi.table_disable_next_$table]
  connect $inverter [list A $port_net Y $inverted]
  connect $next [list A1 $write_select A2 $inverted B1 $write_hold B2 $enable C $reset_active Y $load]
  connect $flop [list CLK $clock_leaf SE $scan_enable SI $previous D $load QN $enable]
  set previous $enable
  dict set enabled $table $enable
}
$chain_next disconnect
$chain_next connect $previous

foreach leaf $hit_leaves {
  lassign $leaf table slot index net loads
  set suffix ${table}_$slot
  if {[llength [lsearch -all $hit_leaves [list $table $slot 1 *]]]} {
    append suffix _$index
  }
  set gate [new_cell AND2x6_ASAP7_75t_R u_predict.hit_mask_$suffix [centre $loads] "hit mask" \
    "hit of table $table slot $slot masked by TBL_DIS, for [llength $loads] loads of [$net getName]"]
  set masked [new_net u_predict.hit_masked_$suffix]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $masked
  }
  connect $gate [list A $net B [dict get $enabled $table] Y $masked]
}

foreach table $tables {
  set register [instance_named $block "u_update.uq_valid_q??$table??\$*"]
  set d [$register findITerm D]
  set operation [$d getNet]
  set gate [new_cell AND2x2_ASAP7_75t_R u_update.operation_mask_$table [$register getLocation] "operation mask" \
    "operation of table $table masked by TBL_DIS at [$register getName]"]
  set masked [new_net u_update.operation_masked_$table]
  $d disconnect
  $d connect $masked
  connect $gate [list A $operation B [dict get $enabled $table] Y $masked]
}

foreach table $tables {
  set bit [expr {$table + 3}]
  set register [instance_named $block "u_axi.rdata_q??$bit??\$*"]
  set d [$register findITerm D]
  set data [$d getNet]
  set read [new_cell NOR2x1_ASAP7_75t_R u_axi.table_disable_read_$table [$register getLocation] "read data" \
    "TBL_DIS bit $bit on a CTRL read"]
  set merge [new_cell OR2x2_ASAP7_75t_R u_axi.read_data_merge_$bit [$register getLocation] "read data" \
    "TBL_DIS bit $bit joined to read data bit $bit at [$register getName]"]
  set selected [new_net u_axi.table_disable_selected_$table]
  set next [new_net u_axi.read_data_next_$bit]
  connect $read [list A $read_other B [dict get $enabled $table] Y $selected]
  $d disconnect
  $d connect $next
  connect $merge [list A $data B $selected Y $next]
}
puts "new cells: [dict size $new_cells], of which [llength $hit_leaves] hit masks on [expr {[llength $tables] * 8}] hit bits"

# clock tree and registers untouched by the repairs
# The marks are taken off again before the database is written, so that B1 keeps B0's.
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

# only the new cells are legalized
proc legalize {} {
  global block was
  set locked {}
  foreach inst [$block getInsts] {
    if {[info exists was([$inst getName])] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      lappend locked $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
}

# nets whose pins an edit changed, new nets among them
proc changed_nets {block before} {
  set changed {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# repairs held to the new and changed nets
# Every other net and cell is marked to be left alone, so that no repair reaches a path that B1 does
# not change, and every B0 cell is locked, so that legalization places only new cells.
proc open_only {names} {
  global block
  set open {}
  foreach name $names {
    dict set open [$block findNet $name] 1
  }
  foreach inst [$block getInsts] {
    if {![info exists ::was([$inst getName])]} {
      dict set open $inst 1
    }
  }
  set closed {}
  foreach object [concat [$block getNets] [$block getInsts]] {
    if {![dict exists $open $object] && ![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend closed $object
    }
  }
  return $closed
}

proc reopen {closed} {
  foreach object $closed {
    $object setDoNotTouch 0
  }
}

remove_fillers
global_route -start_incremental
legalize

set closed [open_only [changed_nets $block $b0_pins]]
estimate_parasitics -placement
repair_design
legalize
reopen $closed
set touched [changed_nets $block $b0_pins]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets touched by the edits and repairs: [llength $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_b1_drc.rpt -verbose 1
extract eco_b1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# setup and hold on the paths through the new cells, in both modes
proc new_pins {} {
  global block was
  set pins {}
  foreach inst [$block getInsts] {
    if {![info exists was([$inst getName])] && [[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $pins
}
proc worst_through {delay} {
  set worst 1e9
  foreach scene {slow fast shift_slow shift_fast} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -scenes $scene -through [new_pins]] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set new_setup [worst_through max]
set new_hold [worst_through min]
puts [format "paths through the new cells after routing: setup %.1f ps, hold %.1f ps" $new_setup $new_hold]
if {$new_setup < 0 || $new_hold < $::env(HOLD_SLACK_MARGIN)} {
  set routed_pins [net_pins $block]
  set closed [open_only $touched]
  global_route -start_incremental
  if {$new_setup < 0} {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
  }
  if {$new_hold < $::env(HOLD_SLACK_MARGIN)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  legalize
  reopen $closed
  foreach name [changed_nets $block $routed_pins] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set touched [changed_nets $block $b0_pins]
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_b1_drc.rpt -verbose 1
  extract eco_b1
  puts [format "paths through the new cells after repair: setup %.1f ps, hold %.1f ps" [worst_through max] [worst_through min]]
}
foreach object $held {
  $object setDoNotTouch 0
}

# wiring: only touched nets routed anew, no clock net moved but the leaf with the new registers
# The router may move a neighbour to make way, and a clock net moved so would shift the clock arrivals.
set b1_wiring [wiring $block]
set rerouted {touched {} clock {} other {}}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $b1_wiring $name] && [dict exists $b0_wiring $name] && [dict get $b0_wiring $name] eq [dict get $b1_wiring $name]} {
    continue
  }
  if {![dict exists $b1_wiring $name]} {
    if {[dict exists $b0_wiring $name] || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "$name has no wire"
    }
  } elseif {[$net getSigType] eq "CLOCK" && $net ne $clock_leaf} {
    dict lappend rerouted clock $name
  } elseif {$name in $touched} {
    dict lappend rerouted touched $name
  } else {
    dict lappend rerouted other $name
  }
}
puts [format "nets routed again: %d touched (%s clock), %d other clock, %d other (%s)" [llength [dict get $rerouted touched]] \
  [expr {[$clock_leaf getName] in [dict get $rerouted touched] ? [$clock_leaf getName] : "no"}] \
  [llength [dict get $rerouted clock]] [llength [dict get $rerouted other]] [join [lrange [dict get $rerouted other] 0 19] {, }]]
set wiring_faults [check_wiring]
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
set antenna_faults [check_antennas]
puts "wiring faults (opens, dead ends, rings): $wiring_faults in B1, $b0_wiring_faults in B0; antenna faults $antenna_faults, on $antenna_layers layers with antenna rules"
if {[llength [dict get $rerouted clock]]} {
  error "the router moved clock nets: [join [dict get $rerouted clock] {, }]"
}
if {$wiring_faults > 0 || $antenna_faults > 0} {
  error "the routed ECO has wiring or antenna faults"
}

# clock arrivals against B0
set moved_arrivals 0
set largest 0
set largest_pin ""
set b1_arrivals [clock_arrivals]
set new_sinks {}
dict for {key arrival} $b1_arrivals {
  if {![dict exists $b0_arrivals $key]} {
    lappend new_sinks [format "%s %.1f ps" [join $key { at }] $arrival]
    continue
  }
  set change [expr {$arrival - [dict get $b0_arrivals $key]}]
  if {abs($change) > 0.05} {
    incr moved_arrivals
  }
  if {abs($change) > abs($largest)} {
    set largest $change
    set largest_pin [join $key " at "]
  }
}
puts [format "clock arrivals against B0: %d of %d moved by over 0.05 ps, the most %.3f ps at %s" \
  $moved_arrivals [dict size $b0_arrivals] $largest $largest_pin]
puts "new clock sinks on [$clock_leaf getName]: [join $new_sinks {; }]"
endpoint_timing B1

# each added cell: what it does, where it stands, and the worst paths through it
set repairs 0
set kinds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists was($name)] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[dict exists $new_cells $name]} {
    lassign [dict get $new_cells $name] kind purpose
  } else {
    set kind repeater
    set source [output_net $inst]
    while {[driver $source] ne "NULL" && [is_buffer [[driver $source] getInst]]} {
      set source [[[[driver $source] getInst] findITerm A] getNet]
    }
    set purpose "[[$inst getMaster] getName] on [$source getName], inserted by repair"
    incr repairs
  }
  dict incr kinds $kind
  set slacks {}
  set output [get_pins $name/[[[driver [output_net $inst]] getMTerm] getName]]
  foreach scene {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -through $output] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
  }
  lassign [$inst getLocation] x y
  puts [format "added %-48s %-22s at %7.2f %7.2f  setup/hold slow %s/%s fast %s/%s ps  %s" $name [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] {*}$slacks $purpose]
}

puts "added cells by kind: [join [lmap {kind count} $kinds {list $kind $count}] {, }]"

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
set limit [expr {int(0.01 * $standard_cells)}]
puts [format "cells: %d in B0, %d added (%d by the plan, %d by repairs), %d removed, %d moved, %d resized; %d changed against a limit of %d (1%%), %.2f%%" \
  $standard_cells $added [dict size $new_cells] $repairs $removed $moved $resized $changed $limit [expr {100.0 * $changed / $standard_cells}]]
if {$changed > $limit} {
  error "the ECO changes more than 1% of the top's cells"
}

set_mode func
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
