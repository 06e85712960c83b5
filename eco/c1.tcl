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
set block [ord::get_db_block]
set tables 5

# a register by its RTL name and bit, as synthesis names it
proc register_named {name bit} {
  global block
  set found {}
  set pattern "^[string map {. \\.} $name]\\\\?\\\[$bit\\\\?\\\]"
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $name\[$bit\], where one was expected"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# every net's wire and every cell's master and place, to hold the change to metal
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
proc cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set start_wiring [wiring $block]
set start_cells [cells $block]

# cut of the change at u3
# In C0 the gate that ends each table's allocation ANDs the provider's decode with the inverted
# displaced bit of the table, which the register's QN gives. Fed the select's allocates[p] on that pin
# instead (p = j - 1: the target of provider p exists and was not displaced), the same gate gives a
# misprediction with provider p that allocates somewhere, which is the select's input chosen_from[p].
# Its old output net keeps its loads and takes the select's output allocate[j] instead.
set cut {}
set tap_points {}
for {set j 1} {$j <= $tables} {incr j} {
  set displaced [register_named u_ckpt.displaced_saved_q $j]
  set kept_net [[$displaced findITerm QN] getNet]
  set register [register_named u_update.uq_alloc_q $j]
  set end ""
  set level [list [[$register findITerm D] getNet]]
  for {set depth 0} {$depth < 6 && $end eq ""} {incr depth} {
    set next {}
    foreach net $level {
      set source [driver $net]
      if {$source eq "NULL" || [[[$source getInst] getMaster] isSequential]} {
        continue
      }
      set inst [$source getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $kept_net} {
          set end [list $inst $iterm]
        }
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set level $next
  }
  if {$end eq ""} {
    error "no gate ANDs the displaced bit of table $j into its allocation"
  }
  lassign $end gate pin
  # The enable is taken where B1's repeaters already carry it to u3: of the register's output and the
  # nets that buffers copy it to, the one with a load nearest the cut gate, at that load.
  set enable [register_named u_axi.table_disable_q $j]
  lassign [centre $gate] gx gy
  set tap ""
  set tap_distance 1e12
  set copies [list [[$enable findITerm QN] getNet]]
  while {[llength $copies]} {
    set net [lindex $copies 0]
    set copies [lrange $copies 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^BUF} [[$load getMaster] getName]]} {
        lappend copies [output_net $load]
        continue
      }
      lassign [centre $load] lx ly
      set distance [expr {abs($lx - $gx) + abs($ly - $gy)}]
      if {$distance < $tap_distance} {
        set tap $net
        set tap_distance $distance
        set tap_point [list $lx $ly]
      }
    }
  }
  dict set cut $j [dict create gate $gate pin $pin allocate [output_net $gate] kept $kept_net enabled $tap]
  dict set tap_points [$tap getName] $tap_point
  puts [format "table %d: enable taken from %s, %.1f um from the cut gate" $j [$tap getName] \
    [ord::dbu_to_microns $tap_distance]]
  puts "table $j: allocation ends in [$gate getName] ([[$gate getMaster] getName]) on [[output_net $gate] getName], displaced bit on [[$pin getMTerm] getName]"
}

# the select, synthesized to the spare types, read as instances and nets
set patch [open $::env(C1_PATCH_NETLIST)]
set text [read $patch]
close $patch
set gates {}
foreach {whole master name pins} [regexp -all -inline {(\S+_ASAP7_75t_R)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    dict set connections $pin [string trim $net]
  }
  lappend gates [list $name $master $connections]
}
if {[regexp {\massign\M} $text]} {
  error "the select's netlist holds an assign, which the mapping does not take"
}
puts "select: [llength $gates] gates"

# nets of the cut by the select's port names
proc cut_net {name} {
  global cut patch_nets block
  if {[dict exists $patch_nets $name]} {
    return [dict get $patch_nets $name]
  }
  if {[regexp {^chosen_from\[(\d)\]$} $name -> provider]} {
    set net [dict get $cut [expr {$provider + 1}] decode]
  } elseif {[regexp {^allocates\[(\d)\]$} $name -> provider]} {
    set net [odb::dbNet_create $block c1_allocates_$provider]
  } elseif {[regexp {^enabled\[(\d)\]$} $name -> table]} {
    set net [dict get $cut $table enabled]
  } elseif {[regexp {^kept\[(\d)\]$} $name -> table]} {
    set net [dict get $cut $table kept]
  } elseif {[regexp {^allocate\[(\d)\]$} $name -> table]} {
    set net [dict get $cut $table allocate]
  } else {
    set net [odb::dbNet_create $block c1_[string trim $name _]]
  }
  dict set patch_nets $name $net
  return $net
}

# free spares by type
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} {
    continue
  }
  set out [output_net $inst]
  if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
    continue
  }
  dict lappend free [[$inst getMaster] getName] $inst
}
# An AOI221 whose C input stays on its tie serves as an AOI22, as the plan counts it.
set serves {AOI22x1_ASAP7_75t_R {AOI22x1_ASAP7_75t_R AOI221x1_ASAP7_75t_R}}
proc take {master x y} {
  global free serves
  set best ""
  set best_distance 1e12
  set types [expr {[dict exists $serves $master] ? [dict get $serves $master] : [list $master]}]
  foreach type $types {
    if {![dict exists $free $type]} {
      continue
    }
    foreach inst [dict get $free $type] {
      lassign [centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_type $type
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no free spare $master is left"
  }
  dict set free $best_type [lsearch -all -inline -not -exact [dict get $free $best_type] $best]
  list $best $best_distance
}

proc tie_net {inst} {
  global block
  regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
  $block findNet ${group}_lo
}

set patch_nets {}
set mapping {}
set taken {}
# the gate's output becomes the decode, and its old net the select's output
dict for {j item} $cut {
  set decode [odb::dbNet_create $block c1_decode_$j]
  set output [driver [dict get $item allocate]]
  $output disconnect
  $output connect $decode
  dict set cut $j decode $decode
}

# A repeater that carried the old allocation to its loads is passed over: the select's last spare drives
# the loads, and the repeater stays in place with its input tied low and its output open. This comes
# first, so that the select's last gate is placed by the loads themselves.
set replaced {}
dict for {j item} $cut {
  set net [dict get $item allocate]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set repeater [[lindex $loads 0] getInst]
  set repeated [output_net $repeater]
  foreach iterm [$repeated getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$repeater findITerm A] disconnect
  set nearest ""
  set nearest_distance 1e12
  lassign [centre $repeater] rx ry
  foreach inst [$block getInsts] {
    if {[string match spare_g*_tie [$inst getName]]} {
      lassign [centre $inst] tx ty
      set d [expr {abs($tx - $rx) + abs($ty - $ry)}]
      if {$d < $nearest_distance} {
        set nearest $inst
        set nearest_distance $d
      }
    }
  }
  [$repeater findITerm A] connect [[$nearest findITerm L] getNet]
  [$repeater findITerm Y] disconnect
  odb::dbNet_destroy $repeated
  lappend replaced $repeater
  dict set patch_nets tie_[$nearest getName] [[$nearest findITerm L] getNet]
  puts [format "table %d: repeater %s passed over, its input tied to %s, %.1f um away" $j [$repeater getName] \
    [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
}

# each gate of the select on the free spare of its type nearest to what it joins, in order of dependence
# The decodes arrive late and the enables and displaced bits early, from registers far off, so a gate
# on a decode's path is placed by its late inputs and its loads alone, and the others by their inputs.
# The gates on the decodes' paths take their spares first, so that the groups by u3 serve them.
set placed_at {}
set late {}
set late_gates {}
set growing 1
while {$growing} {
  set growing 0
  foreach gate $gates {
    lassign $gate name master connections
    if {[dict exists $late_gates $name]} {
      continue
    }
    dict for {pin net_name} $connections {
      if {$pin ne "Y" && ([string match chosen_from* $net_name] || [dict exists $late $net_name])} {
        dict set late_gates $name 1
        dict set late [dict get $connections Y] 1
        set growing 1
        break
      }
    }
  }
}
foreach gate $gates {
  dict for {pin net_name} [lindex $gate 2] {
    if {[string match chosen_from* $net_name]} {
      dict set late $net_name 1
    }
  }
}
# Tables 5 and 4 first: their allocations run to the operation registers' logic 25 um east of u3 and
# have the least slack in C0.
set table_of {}
set growing 1
while {$growing} {
  set growing 0
  foreach gate $gates {
    lassign $gate name master connections
    set output [dict get $connections Y]
    set table [expr {[regexp {^allocate\[(\d)\]$} $output -> j] ? $j : 0}]
    foreach other $gates {
      if {[lsearch -exact [dict values [dict remove [lindex $other 2] Y]] $output] >= 0 && \
          [dict exists $table_of [lindex $other 0]]} {
        set table [expr {max($table, [dict get $table_of [lindex $other 0]])}]
      }
    }
    if {![dict exists $table_of $name] || [dict get $table_of $name] < $table} {
      dict set table_of $name $table
      set growing 1
    }
  }
}
set phases {}
foreach phase {1 0} {
  set members {}
  foreach gate $gates {
    if {[dict exists $late_gates [lindex $gate 0]] == $phase} {
      lappend members [list [dict get $table_of [lindex $gate 0]] $gate]
    }
  }
  lappend phases [lmap item [lsort -integer -decreasing -index 0 $members] {lindex $item 1}]
}
proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / max(1, [llength $points])}] [expr {$y / max(1, [llength $points])}]
}
# The gates on the decodes' paths go first, in order of dependence, each by its late inputs and its loads.
# The others, which combine the enables and displaced bits, follow, each by its inputs and those of its
# loads that have their spares: the enables are taken where B1's repeaters bring them to u3, and the
# displaced bits stand there.
proc connect_spare {spare connections} {
  global placed_at
  dict for {pin net_name} $connections {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect [cut_net $net_name]
    if {$pin eq "Y"} {
      dict set placed_at $net_name [centre $spare]
    }
  }
}
lassign $phases remaining early_gates
while {[llength $remaining]} {
  set deferred {}
  set progress 0
  foreach gate $remaining {
    lassign $gate name master connections
    set late_points {}
    set load_points {}
    set waiting 0
    dict for {pin net_name} $connections {
      set net [cut_net $net_name]
      if {$pin eq "Y"} {
        set output $net_name
        if {[string match {allocate\[*} $net_name]} {
          foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
              lappend load_points [centre [$iterm getInst]]
            }
          }
        }
      } elseif {[dict exists $late $net_name]} {
        if {[dict exists $placed_at $net_name]} {
          lappend late_points [dict get $placed_at $net_name]
        } elseif {[driver $net] ne "NULL"} {
          lappend late_points [centre [[driver $net] getInst]]
        } else {
          set waiting 1
        }
      }
    }
    if {$waiting} {
      lappend deferred $gate
      continue
    }
    lassign [centroid [concat $late_points $load_points]] x y
    lassign [take $master $x $y] spare distance
    connect_spare $spare $connections
    lappend taken $spare
    lappend mapping [list $name $master $spare $distance 1]
    incr progress
  }
  if {!$progress} {
    error "the select's netlist has a loop or an input that no net gives"
  }
  set remaining $deferred
}
set remaining $early_gates
while {[llength $remaining]} {
  set deferred {}
  set progress 0
  foreach gate $remaining {
    lassign $gate name master connections
    set output [dict get $connections Y]
    set points {}
    set waiting 0
    dict for {pin net_name} $connections {
      if {$pin eq "Y"} {
        continue
      }
      set net [cut_net $net_name]
      if {[dict exists $placed_at $net_name]} {
        lappend points [dict get $placed_at $net_name]
      } elseif {[dict exists $tap_points [$net getName]]} {
        lappend points [dict get $tap_points [$net getName]]
      } elseif {[driver $net] ne "NULL"} {
        lappend points [centre [[driver $net] getInst]]
      } else {
        set waiting 1
      }
    }
    if {$waiting} {
      lappend deferred $gate
      continue
    }
    if {[regexp {^allocates\[(\d)\]$} $output -> provider]} {
      lappend points [centre [dict get $cut [expr {$provider + 1}] gate]]
    }
    foreach other $gates {
      set other_output [dict get [lindex $other 2] Y]
      if {[dict exists $placed_at $other_output] && \
          [lsearch -exact [dict values [dict remove [lindex $other 2] Y]] $output] >= 0} {
        lappend points [dict get $placed_at $other_output]
      }
    }
    lassign [centroid $points] x y
    lassign [take $master $x $y] spare distance
    connect_spare $spare $connections
    lappend taken $spare
    lappend mapping [list $name $master $spare $distance 0]
    incr progress
  }
  if {!$progress} {
    error "the select's netlist has a loop or an input that no net gives"
  }
  set remaining $deferred
}

# each table's displaced-bit pin takes allocates[p] of the provider below the table
dict for {j item} $cut {
  set pin [dict get $item pin]
  set net [dict get $patch_nets "allocates\[[expr {$j - 1}]\]"]
  $pin disconnect
  $pin connect $net
  puts [format "table %d: %s/%s takes %s in place of the displaced bit" $j [[dict get $item gate] getName] \
    [[$pin getMTerm] getName] [$net getName]]
}

# routing of the touched nets alone: every cell, its place and the fill stay as C0 has them
set touched {}
foreach inst $taken {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [$iterm getNet] 1
    }
  }
  set tie [tie_net $inst]
  if {$tie ne "NULL"} {
    dict set touched $tie 1
  }
}
dict for {j item} $cut {
  foreach key {decode allocate kept} {
    dict set touched [dict get $item $key] 1
  }
}
dict for {name net} $patch_nets {
  dict set touched $net 1
}
# A table's enable keeps its wire and gains branches: the register interface's clock leaf runs beside
# it at the registers, and a new trunk there would load that leaf and narrow the clock-alignment window.
set kept_wires {}
dict for {j item} $cut {
  dict set kept_wires [dict get $item enabled] 1
}
# The select's nets run from the register interface down to u3, and on M7 one ran beside the axi_clk
# root's trunk for 15 um, which delayed that clock's registers by 0.16 ps and narrowed the
# clock-alignment window. The trunks of both trees run on M7 through the hub, so the fix's nets are
# routed on M2 to M6.
set_routing_layers -signal M2-M6
global_route -start_incremental
dict for {net unused} $touched {
  if {[$net getWire] ne "NULL" && ![dict exists $kept_wires $net]} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_c1_drc.rpt -verbose 1

# each gate of the select and the spare that it took
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_c1.spef
  read_spef $::env(RESULTS_DIR)/eco_c1.spef
}
define_process_corner -ext_model_index 0 X
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(SDC_FILE)
# the sign-off's on-chip variation, so that the slack here is the sign-off's
set_timing_derate -early 0.95
set_timing_derate -late 1.05
extract
foreach item $mapping {
  lassign $item name master spare distance on_decode
  set output [get_pins [$spare getName]/Y]
  set slacks {}
  foreach scene {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -through $output] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
  }
  lassign [$spare getLocation] x y
  puts [format "mapped %-6s %-20s to %-22s at %7.2f %7.2f, %5.1f um from its target, %s, setup/hold slow %s/%s fast %s/%s ps" \
    $name [regsub {_ASAP7_75t_R$} $master {}] [$spare getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns $distance] [expr {$on_decode ? "decode path" : "enables only"}] {*}$slacks]
}
foreach group {uq_alloc_q uq_valid_q} {
  set pins [get_pins u_update.${group}*/D]
  foreach scene {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -scenes $scene -to $pins] 0]
      puts [format "timing %-5s %-10s %s %7.1f ps from %s" $scene $group [expr {$delay eq "max" ? "setup" : "hold "}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -digits 1 -fields {slew cap}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# metal only: the same cells in the same places, and the wires that changed
set moved 0
dict for {name was} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $was} {
    incr moved
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $start_cells]}]
set rerouted {touched 0 clock {} other 0}
dict for {name text} [wiring $block] {
  if {[dict exists $start_wiring $name] && [dict get $start_wiring $name] eq $text} {
    continue
  }
  set net [$block findNet $name]
  if {[dict exists $touched $net]} {
    dict incr rerouted touched
  } elseif {[$net getSigType] eq "CLOCK"} {
    dict lappend rerouted clock $name
  } else {
    dict incr rerouted other
  }
}
puts [format "cells: %d added, %d moved, resized or removed; spares taken %d; nets routed again: %d touched, %d other, clock %s" \
  $added $moved [llength $taken] [dict get $rerouted touched] [dict get $rerouted other] \
  [expr {[llength [dict get $rerouted clock]] ? [join [dict get $rerouted clock] {, }] : "none"}]]
if {$added || $moved} {
  error "the ECO changed cells, not metal alone"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
