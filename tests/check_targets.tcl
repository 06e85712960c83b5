set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(CHECK_TARGETS_DEF)
set stage [expr {[info exists ::env(CHECK_TARGETS_STAGE)] ? $::env(CHECK_TARGETS_STAGE) : "final"}]
set misses 0

proc report {target figure limit passed} {
  global misses
  puts [format "%-12s %-40s %-56s %s" $target $figure $limit [expr {$passed ? "PASS" : "FAIL"}]]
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
if {[info exists ::env(CHECK_TARGETS_TABLE_LEF)]} {
  read_lef $::env(CHECK_TARGETS_TABLE_LEF)
}
read_def $def_file

set block [ord::get_db_block]
set die [$block getDieArea]
set level [$block getName]
if {$level ni {bpu bpu_table}} {
  error "$def_file holds $level, neither bpu nor bpu_table"
}
puts "targets of $level at the $stage layout, from $def_file"

# the level's flow settings, the released ones unless named
set flow_config [expr {[info exists ::env(CHECK_TARGETS_FLOW_CONFIG)] ? $::env(CHECK_TARGETS_FLOW_CONFIG) : [dict get {bpu flow/bpu/config.mk bpu_table flow/bpu_table/config.mk} $level]}]
if {![file isfile $flow_config]} {
  error "no flow settings $flow_config"
}

# partition floorplan
# The floorplan check holds the partition to utilization, pin sides, pin layers and the router's top
# layer, so it runs as it is and its findings are sorted under the targets here.
if {$level eq "bpu_table"} {
  set ::env(CHECK_FLOORPLAN_CONFIG) $flow_config
  set ::env(CHECK_FLOORPLAN_DEF) $def_file
  set ::env(CHECK_FLOORPLAN_STAGE) $stage
  set floorplan_failed [catch {exec openroad -exit -no_init [file dirname [info script]]/check_floorplan.tcl 2>@1} floorplan_log]
  set findings {utilization {} pins {} layers {} other {}}
  foreach line [split $floorplan_log "\n"] {
    if {![regexp {^FAIL (.*)$} $line -> finding]} continue
    if {[regexp {utilization} $finding]} {
      dict lappend findings utilization $finding
    } elseif {[regexp {^pin \S+ (on the|has no side)} $finding]} {
      dict lappend findings pins $finding
    } elseif {[regexp {supply pin|above M6|the flow routes up to} $finding]} {
      dict lappend findings layers $finding
    } else {
      dict lappend findings other $finding
    }
  }
  set unsorted_failure [expr {$floorplan_failed && [llength [concat {*}[dict values $findings]]] == 0}]

  if {[regexp -line {^utilization ([0-9.]+)%} $floorplan_log -> utilization]} {
    set limit [expr {$stage eq "final" ? "52 +/- 2 points at the final layout" : "47 to 51 at placement, for 52 at the final"}]
    report utilization "$utilization %" $limit [expr {[llength [dict get $findings utilization]] == 0}]
  } else {
    report utilization "no figure" "52 +/- 2 points at the final layout" 0
  }

  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  report "pin sides" "[llength [dict get $findings pins]] of $signal_pins pins astray" "lk_ res_ north, uq_ south, clk rst_n scan_ cfg_ east" [expr {[llength [dict get $findings pins]] == 0 && !$unsorted_failure}]
  report layers "[llength [dict get $findings layers]] layer findings" "router M2 to M6, pins up to M6, supply pins on M6" [expr {[llength [dict get $findings layers]] == 0 && !$unsorted_failure}]
  # spare flops that the chain rule left out
  set chain_counted [regexp -line {^scan chain: .*, (\d+ spare flops?) left out$} $floorplan_log -> spares]
  set figure "[llength [dict get $findings other]] findings, [expr {$chain_counted ? "$spares left out" : "no chain count"}]"
  report floorplan $figure "bank keep-outs and orientation, scan chain" [expr {[llength [dict get $findings other]] == 0 && !$unsorted_failure && $chain_counted}]
  foreach finding [concat {*}[dict values $findings]] {
    puts "  $finding"
  }
  if {$unsorted_failure} {
    puts "  the floorplan check failed without a finding:"
    puts [join [lrange [split $floorplan_log "\n"] end-10 end] "\n"]
  }
}

# channels between neighbouring partitions, in one row, tables 2 1 0 west of the hub and 3 4 5 east
if {$level eq "bpu"} {
  set tables {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bpu_table"} {
      lappend tables [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
    }
  }
  set tables [lsort -integer -index 1 $tables]
  set order [lmap table $tables { lindex $table 0 }]
  set channels {}
  set widest 0
  set row_kept 1
  foreach {west east} {0 1 1 2 3 4 4 5} {
    lassign [lindex $tables $west] west_name - west_edge west_bottom
    lassign [lindex $tables $east] east_name east_edge - east_bottom
    set channel [ord::dbu_to_microns [expr {$east_edge - $west_edge}]]
    lappend channels [format %.2f $channel]
    set widest [expr {max($widest, $channel)}]
    if {$west_bottom != $east_bottom || $channel < 0} {
      set row_kept 0
    }
  }
  set passed [expr {$order eq {u_table2 u_table1 u_table0 u_table3 u_table4 u_table5} && $row_kept && $widest <= 12.0}]
  report channels "[join $channels {, }] um" "at most 12 um, tables 2 1 0 | 3 4 5 in a row" $passed
  if {!$passed} {
    puts "  partitions from west to east: $order"
  }
}

# share of SLVT cells: standard cells other than fill and taps, by count
set cells 0
set slvt_cells 0
set cell_area 0
set slvt_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $area}]
  }
}
if {$cells == 0} {
  report slvt "no cells" "at most 35% of cells" 0
} else {
  set share [expr {100.0 * $slvt_cells / $cells}]
  report slvt [format "%.1f %% (%d of %d, %.1f %% of area)" $share $slvt_cells $cells [expr {100.0 * $slvt_area / $cell_area}]] "at most 35% of cells" [expr {$share <= 35.0}]
}

# top pins: north request and prediction over the middle third, west update and redirect, east the rest
# Supply pins are the grid's bumps on M9 and have no side. B0 moves the update bus to the middle third
# of the south edge, and is checked with CHECK_TARGETS_UPDATE_EDGE=south.
if {$level eq "bpu"} {
  set update_edge [expr {[info exists ::env(CHECK_TARGETS_UPDATE_EDGE)] ? $::env(CHECK_TARGETS_UPDATE_EDGE) : "west"}]
  if {$update_edge ni {west south}} {
    error "CHECK_TARGETS_UPDATE_EDGE is '$update_edge', neither west nor south"
  }
  set sides [list req_* north pred_* north upd_* $update_edge rdr_* west axi_* east clk east axi_clk east rst_n east axi_aresetn east scan_* east]
  set third [expr {[$die dx] / 3}]
  set astray {}
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set expected ""
    foreach {pattern edge} $sides {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set side ""
        if {[$box yMax] == [$die yMax]} { set side north }
        if {[$box yMin] == [$die yMin]} { set side south }
        if {[$box xMax] == [$die xMax]} { set side east }
        if {[$box xMin] == [$die xMin]} { set side west }
        if {$expected eq ""} {
          lappend astray "$name has no side in the floorplan"
        } elseif {$side ne $expected} {
          lappend astray "$name on the '$side' edge, not '$expected'"
        } elseif {$side in {north south} && ([$box xMin] < [$die xMin] + $third || [$box xMax] > [$die xMax] - $third)} {
          lappend astray "$name outside the middle third of the $side edge"
        }
      }
    }
  }
  set rule [expr {$update_edge eq "west" ? "upd_ rdr_ west" : "upd_ south middle third, rdr_ west"}]
  report "pin sides" "[llength $astray] of $signal_pins pins astray" "req_ pred_ north middle third, $rule, rest east" [expr {[llength $astray] == 0}]
  foreach finding [lrange $astray 0 19] {
    puts "  $finding"
  }
}

# top layers: the router from M2 to M7 over M1 rails, and M8 and M9 carrying both supplies
# No signal above M7 is the sign-off's routing check, on the final layout.
if {$level eq "bpu"} {
  set config [read [open $flow_config]]
  regexp -line {^export MIN_ROUTING_LAYER = (\S+)$} $config -> router_bottom
  regexp -line {^export MAX_ROUTING_LAYER = (\S+)$} $config -> router_top
  set router "[expr {[info exists router_bottom] ? $router_bottom : {unset}}] to [expr {[info exists router_top] ? $router_top : {unset}}]"
  set missing {}
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set layers {}
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} {
            dict set layers [[$wire getTechLayer] getName] 1
          }
        }
      }
    }
    foreach layer {M7 M8 M9} {
      if {![dict exists $layers $layer]} {
        lappend missing "$supply on $layer"
      }
    }
  }
  set figure "router $router, [expr {[llength $missing] ? "no [join $missing {, }]" : "supplies on M7 M8 M9"}]"
  report layers $figure "router M2 to M7, M8 and M9 straps of both supplies" [expr {$router eq "M2 to M7" && [llength $missing] == 0}]
}

if {$misses} {
  puts "targets of $level: $misses missed"
  exit 1
}
puts "targets of $level: all met"
