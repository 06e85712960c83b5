set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(CHECK_FLOORPLAN_DEF)
set config_file [expr {[info exists ::env(CHECK_FLOORPLAN_CONFIG)] ? $::env(CHECK_FLOORPLAN_CONFIG) : "flow/bpu_table/config.mk"}]
set failures {}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $def_file

set block [ord::get_db_block]
set die [$block getDieArea]
proc microns {dbu} { ord::dbu_to_microns $dbu }

# A DEF holds no core area, and rows are cut around the banks, so the core is the flow's setting.
# The settings are read through make, so that an included file and a later setting count as in the flow.
proc flow_setting {config name} {
  exec env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make -s --no-print-directory -f $config -f - flow_setting \
    << "flow_setting:\n\t@echo '\$($name)'\n"
}
if {![file isfile $config_file]} {
  error "no flow settings $config_file"
}
set core_area_setting [flow_setting $config_file CORE_AREA]
if {[llength $core_area_setting] != 4} {
  error "no CORE_AREA in $config_file"
}
lassign [lmap value $core_area_setting { ord::microns_to_dbu $value }] core_left core_bottom core_right core_top
puts "core [join $core_area_setting { }] from $config_file"

# the layout's outline must be the one that the settings give
set die_setting [lmap value [flow_setting $config_file DIE_AREA] { ord::microns_to_dbu $value }]
if {$die_setting ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
  lappend failures [format "die %.3f x %.3f um is not DIE_AREA of %s" [microns [$die dx]] [microns [$die dy]] $config_file]
}

# utilization: cells and taps over the core less the banks, no fill
# The target holds at the final layout. The clock tree, repair and hold buffers added about 2 points
# after placement in the partition's runs, so a placed layout must lie 1 to 5 points below it.
set stage [expr {[info exists ::env(CHECK_FLOORPLAN_STAGE)] ? $::env(CHECK_FLOORPLAN_STAGE) : "placed"}]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [expr {$core_right - $core_left}]] * [microns [expr {$core_top - $core_bottom}]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%% (%.0f um2 of %.0f um2) at the %s layout" $utilization $cell_area [expr {$core_area - $macro_area}] $stage]
if {$stage eq "final"} {
  if {abs($utilization - 52.0) > 2.0} {
    lappend failures [format "utilization %.1f%% is more than 2 points from 52%%" $utilization]
  }
} elseif {$stage eq "placed"} {
  if {$utilization > 51.0 || $utilization < 47.0} {
    lappend failures [format "placed utilization %.1f%% does not grow to about 52%%" $utilization]
  }
} else {
  lappend failures "unknown stage $stage"
}

# banks: flush with the east or west edge, pins facing inward, four of them
set keep_out_side [ord::microns_to_dbu 2.16]
set keep_out_end [ord::microns_to_dbu 1.08]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  set orientation [$inst getOrient]
  if {[$box xMin] == $core_left} {
    if {$orientation ne "MY"} {
      lappend failures "$name on the west edge is $orientation, not MY"
    }
    lappend keep_outs [list $name [$box xMax] [expr {[$box xMax] + $keep_out_side}] [expr {[$box yMin] - $keep_out_end}] [expr {[$box yMax] + $keep_out_end}]]
  } elseif {[$box xMax] == $core_right} {
    if {$orientation ne "R0"} {
      lappend failures "$name on the east edge is $orientation, not R0"
    }
    lappend keep_outs [list $name [expr {[$box xMin] - $keep_out_side}] [$box xMin] [expr {[$box yMin] - $keep_out_end}] [expr {[$box yMax] + $keep_out_end}]]
  } else {
    lappend failures "$name is not flush with the east or west edge"
  }
  lappend keep_outs [list $name [$box xMin] [$box xMax] [expr {[$box yMin] - $keep_out_end}] [$box yMin]]
  lappend keep_outs [list $name [$box xMin] [$box xMax] [$box yMax] [expr {[$box yMax] + $keep_out_end}]]
}
if {[llength $keep_outs] != 12} {
  lappend failures "[expr {[llength $keep_outs] / 3}] banks, expected 4"
}

# keep-outs: no cell on the pin side of a bank or against its ends
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name left right bottom top
    if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
      lappend failures "[$inst getName] lies in the keep-out of $name"
    }
  }
}

# pin sides and layers
set sides {lk_* top res_* top uq_* bottom clk right rst_n right scan_* right cfg_* right}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$net getSigType] in {POWER GROUND}} {
        if {$layer ne "M6"} {
          lappend failures "supply pin $name on $layer, not M6"
        }
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > 6} {
        lappend failures "pin $name on $layer, above M6"
      }
      set side ""
      if {[$box yMax] == [$die yMax]} { set side top }
      if {[$box yMin] == [$die yMin]} { set side bottom }
      if {[$box xMax] == [$die xMax]} { set side right }
      if {[$box xMin] == [$die xMin]} { set side left }
      set expected ""
      foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
          set expected $edge
          break
        }
      }
      if {$expected eq ""} {
        lappend failures "pin $name has no side in the floorplan"
      } elseif {$side ne $expected} {
        lappend failures "pin $name on the '$side' edge, not $expected"
      }
    }
  }
}

# routing layers of the flow
set top_layer [flow_setting $config_file MAX_ROUTING_LAYER]
if {$top_layer ne "M6"} {
  lappend failures "the flow routes up to [expr {$top_layer ne "" ? $top_layer : {an unset layer}}], not M6"
}

# scan: every flop a scan flop on scan_en, all in one chain from scan_in to scan_out, spares aside
# Repair buffers high-fanout and port nets, also with clock inverters, so each net is traced back
# through buffers and inverter pairs to its source.
proc source_net {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName] -> kind]} {
      break
    }
    if {$kind ne "BUF"} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$inversions % 2 ? "NULL" : $net}]
}

# a pin on a supply, or on a net whose one driver is a tie cell
proc tied {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers [[[$other getInst] getMaster] getName]
    }
  }
  return [expr {[llength $drivers] == 1 && [regexp {^TIE(HI|LO)} [lindex $drivers 0]]}]
}

# A spare flop stands on no chain, so that chain lengths stay as released. Only a scan flop named
# spare_ with D, SI and SE all tied is left out, and any other is counted and held to the rule.
set follower {}
set flops 0
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  if {[string match SDFH* $master] && [string match spare_* [$inst getName]] && [tied $inst D] && [tied $inst SI] && [tied $inst SE]} {
    incr spares
    continue
  }
  incr flops
  if {![string match SDFH* $master]} {
    lappend failures "[$inst getName] is $master, no scan flop"
    continue
  }
  set enable [source_net [[$inst findITerm SE] getNet]]
  if {$enable eq "NULL" || [$enable getName] ne "scan_en"} {
    lappend failures "[$inst getName] takes SE from another net than scan_en"
  }
  set scan_input [source_net [[$inst findITerm SI] getNet]]
  if {$scan_input eq "NULL"} {
    lappend failures "[$inst getName] has an open SI"
  } else {
    dict lappend follower [$scan_input getName] $inst
  }
}

set net [$block findNet scan_in]
set length 0
while {[dict exists $follower [$net getName]]} {
  set next [dict get $follower [$net getName]]
  if {[llength $next] > 1} {
    lappend failures "net [$net getName] feeds [llength $next] scan inputs"
  }
  set net [[[lindex $next 0] findITerm QN] getNet]
  incr length
  if {$length > $flops} {
    lappend failures "the scan chain loops"
    break
  }
}
puts "scan chain: $length of $flops flops, [expr {$spares == 1 ? "1 spare flop" : "$spares spare flops"}] left out"
if {$length != $flops} {
  lappend failures "the scan chain holds $length of $flops flops"
}
if {[source_net [$block findNet scan_out]] ne $net} {
  lappend failures "the scan chain does not end on scan_out"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check passed"
