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

# C0's timing, read before any change, for the plan: the sign-off's on-chip variation, so that the slack
# here is the sign-off's, and C0's parasitics
define_process_corner -ext_model_index 0 X
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(SDC_FILE)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
read_spef [file rootname $::env(ECO_START)].spef

# cut of the change at u3
# In C0 the gate that ends each table's allocation ANDs the provider's decode with the inverted
# displaced bit of the table, which the register's QN gives. Fed the select's allocates[p] on that pin
# instead (p = j - 1: the target of provider p exists and was not displaced), the same gate gives a
# misprediction with provider p that allocates somewhere, which is the select's input chosen_from[p].
# Its old output net keeps its loads and takes the select's output allocate[j] instead.
set cut {}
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
  # The enable enters the select through its x4 buffer beside the register, fed by the register's own
  # output, which gains that one load; B1's repeaters keep C0's loads.
  set enable [register_named u_axi.table_disable_q $j]
  set register_net [[$enable findITerm QN] getNet]
  dict set cut $j [dict create gate $gate pin $pin allocate [output_net $gate] kept $kept_net enabled $register_net]
  puts "table $j: allocation ends in [$gate getName] ([[$gate getMaster] getName]) on [[output_net $gate] getName], displaced bit on [[$pin getMTerm] getName]"
  puts "table $j: enable taken from [$register_net getName] at [$enable getName]/QN"
}

# C0's figures at the cut, before any change, for the plan below
proc late_arrival {pin} {
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}
proc sta_pin {inst pin} {
  get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin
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
# C0's figures at the cut
set and_points {}
set model_fixed {}
dict for {j item} $cut {
  set gate [dict get $item gate]
  lappend and_points [centre $gate]
  set decode_rise 0
  set decode_fall 0
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && $iterm ne [dict get $item pin] && [$iterm getNet] ne "NULL"} {
      set decode_pin [sta_pin $gate [[$iterm getMTerm] getName]]
      set decode_rise [expr {max($decode_rise, [get_property $decode_pin arrival_max_rise])}]
      set decode_fall [expr {max($decode_fall, [get_property $decode_pin arrival_max_fall])}]
    }
  }
  set decode_arrival [expr {max($decode_rise, $decode_fall)}]
  set output [sta_pin $gate Y]
  set loads [lmap iterm [[dict get $item allocate] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    # a repeater that the fix passes over: due where its output was due, with its loads
    set repeater [[lindex $loads 0] getInst]
    set output [sta_pin $repeater Y]
    set loads [lmap iterm [[output_net $repeater] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
  }
  set due [expr {[late_arrival $output] + [get_property $output slack_max]}]
  set kept_register [[driver [dict get $item kept]] getInst]
  set kept_pin [sta_pin $kept_register [[[driver [dict get $item kept]] getMTerm] getName]]
  set enable [register_named u_axi.table_disable_q $j]
  dict set model_fixed $j [dict create decode_rise $decode_rise decode_fall $decode_fall due $due \
    kept [late_arrival $kept_pin] kept_at [centre $kept_register] \
    register [late_arrival [sta_pin $enable QN]] register_slew [get_property [sta_pin $enable QN] slew_max] \
    register_at [centre $enable] \
    gate_master [[$gate getMaster] getName] gate_at [centre $gate] \
    loads [lmap iterm $loads {centre [$iterm getInst]}]]
  puts [format "table %d in C0: decode at the AND gate %.1f ps rising, %.1f ps falling, due %.1f ps; kept %.1f ps; enable at its register %.1f ps" \
    $j $decode_rise $decode_fall $due [dict get $model_fixed $j kept] [dict get $model_fixed $j register]]
}
lassign [centroid $and_points] anchor_x anchor_y

# clock arrival at every register, midway between early and late, at both corners, from the parasitics
# in hand; at the start C0's routed wires, extracted as at the end, so that the two compare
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
extract_parasitics -ext_model_file $::env(RCX_RULES)
set start_arrivals [clock_arrivals]
puts "clock arrivals at the start: [dict size $start_arrivals] register pins and corners"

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
# Their clock arrivals set the clock-alignment window, so the fix may not move them. Nets are marked
# with the clocks whose registers reach them, forward through gates; a register whose data comes from
# the other clock captures a crossing, and the registers found backward from its inputs launch it.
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
set crossing_pins {}
foreach inst [crossing_registers $block] {
  dict set crossing_pins [$inst getName]/CLK 1
}
puts "registers at the ends of paths between clocks: [dict size $crossing_pins]"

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

# A repeater that carried the old allocation to its loads (table 4's x2 buffer, by the AND gates, with
# its loads 30 um east) is passed over: the select's last spare, which the plan may place by the loads,
# drives them, and the repeater stays in place with its input tied low and its output open. The plan's
# due time for that allocation is the repeater's output's in C0.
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

# the mapping, planned as a whole before any wire is made
# Each gate of the select takes a free spare of its type (an AOI221 with C on its tie serves as an
# AOI22). The plan times every candidate mapping with a model of each stage, and keeps the mapping whose
# worst margin is largest:
# - a stage's delay is its type's intrinsic delay plus its drive's slope times its load (pins and wire),
#   plus 0.3 of the input slew beyond 40 ps, and each load's wire adds its Elmore delay; the slopes and
#   intrinsic delays are the slow corner's tables at a 40 ps input slew, with the sign-off's 5% late
#   derate, and the wire is 0.13 fF and 0.032 kOhm a micron of Manhattan distance (the platform's
#   estimate);
# - the inputs arrive as C0's timer has them: each decode at its AND gate's latest input, each kept bit
#   and each enable at its register's output;
# - each allocate[j] is due when C0's AND gate output (or the repeater after it) was due; the decodes'
#   paths may stand 5 ps past it, since this model reads about 6 ps below the routed session and flat
#   timing about 7 ps above it; the paths that start at an enable must end 100 ps before it: the crossing
#   earns no clock reconvergence credit (about 36 ps), and the clock-alignment window needs 66.1 ps in
#   flat timing, about 58 ps in this session, with 6 ps for the model.
# The plan starts from each gate on the free spare nearest the AND gates (each enable's buffers on the
# ones nearest its register), and moves single gates to free spares and swaps gates of one type while the
# worst margin grows, or holds and the sum of shortfalls shrinks, or both hold and the wire shrinks. It
# then prints each stage's modelled delay and margin, before any wire is made; the routed session's
# figures follow at the end of the run.
set model_delay {
  INVx2_ASAP7_75t_R {15 3.5} NAND2x1_ASAP7_75t_R {22 6.5} NOR2x1_ASAP7_75t_R {22 6.2}
  AOI22x1_ASAP7_75t_R {21 6.4} AOI221x1_ASAP7_75t_R {24 9.5} OAI22x1_ASAP7_75t_R {18 6.4}
  BUFx2_ASAP7_75t_R {36 3.3} BUFx4_ASAP7_75t_R {44 1.6} AND4x1_ASAP7_75t_R {44 6.8} AND5x1_ASAP7_75t_R {56 6.5}
}
# the AND gates that form the decodes: rise and fall apart (intrinsic and slope of each)
set model_and {AND4x1_ASAP7_75t_R {43.5 6.9 28.5 5.0} AND5x1_ASAP7_75t_R {55 6.6 37 4.9}}
set model_pin 0.9
set model_wire_c 0.13
set model_wire_r 0.032
set model_derate 1.05
set margin_decode -5.0
set margin_enable 100.0



# the select's graph: for each net, its driver and its loads; the cut's ports are fixed pins
set gate_master {}
set gate_inputs {}
set gate_output {}
set net_loads {}
foreach gate $gates {
  lassign $gate name master connections
  dict set gate_master $name $master
  dict set gate_inputs $name {}
  dict for {pin net_name} $connections {
    if {$pin eq "Y"} {
      dict set gate_output $name $net_name
    } elseif {![string match tie* $net_name] && ![regexp {^1'b} $net_name]} {
      dict lappend gate_inputs $name $net_name
      dict lappend net_loads $net_name $name
    }
  }
}
# gates in order of dependence
set topo {}
set known {}
foreach net_name [dict keys $net_loads] {
  if {[regexp {^(enabled|kept)\[} $net_name]} {
    dict set known $net_name 1
  }
}
set remaining [dict keys $gate_master]
while {[llength $remaining]} {
  set deferred {}
  foreach name $remaining {
    set ready 1
    foreach net_name [dict get $gate_inputs $name] {
      if {![dict exists $known $net_name]} {
        set ready 0
      }
    }
    if {$ready} {
      lappend topo $name
      set output [dict get $gate_output $name]
      dict set known $output 1
      # the AND gate passes a decode once allocates[p] reaches its displaced pin
      if {[regexp {^allocates\[(\d)\]$} $output -> provider]} {
        dict set known chosen_from\[$provider\] 1
      }
    } else {
      lappend deferred $name
    }
  }
  if {[llength $deferred] == [llength $remaining]} {
    error "the select's netlist has a loop or an input that no net gives"
  }
  set remaining $deferred
}

# candidate spares: the free ones of a serving type within 60 um of the AND gates, and for each
# enable's x4 buffer within 30 um of its register
proc types_serving {master} {
  global serves
  expr {[dict exists $serves $master] ? [dict get $serves $master] : [list $master]}
}
set spare_place {}
set spare_type {}
foreach type [dict keys $free] {
  foreach inst [dict get $free $type] {
    dict set spare_place $inst [centre $inst]
    dict set spare_type $inst $type
  }
}
proc within {point centre reach} {
  expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]) <= [ord::microns_to_dbu $reach]}
}
set gate_candidates {}
foreach name [dict keys $gate_master] {
  if {[regexp {^u_enabled_[bs](\d)$} $name -> table]} {
    set centre_point [dict get $model_fixed $table register_at]
    set reach 30
  } else {
    set centre_point [list $anchor_x $anchor_y]
    set reach 60
  }
  set list {}
  foreach type [types_serving [dict get $gate_master $name]] {
    if {![dict exists $free $type]} {
      continue
    }
    foreach inst [dict get $free $type] {
      if {[within [dict get $spare_place $inst] $centre_point $reach]} {
        lappend list $inst
      }
    }
  }
  dict set gate_candidates $name $list
}

# the stage model
proc distance_um {a b} {
  ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
# a driver at a point with loads at points: total load (fF) and each load's wire delay (ps)
proc net_model {from points} {
  global model_pin model_wire_c model_wire_r
  set xs [lmap point [linsert $points 0 $from] {lindex $point 0}]
  set ys [lmap point [linsert $points 0 $from] {lindex $point 1}]
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set star 0
  set wires {}
  foreach point $points {
    set length [distance_um $from $point]
    set star [expr {$star + $length}]
    lappend wires [expr {0.5 * $model_wire_r * $model_wire_c * $length * $length}]
  }
  set length [expr {max($span, 0.6 * $star)}]
  list [expr {$model_pin * [llength $points] + $model_wire_c * $length}] $wires $length
}
proc stage {master load slew_in} {
  global model_delay model_derate
  lassign [dict get $model_delay $master] intrinsic slope
  set delay [expr {$model_derate * ($intrinsic + $slope * $load + 0.3 * max(0, $slew_in - 40))}]
  list $delay [expr {12 + 2.2 * $slope * $load}]
}
# loads of a net as points, and the gate or fixed pin of each
proc load_points {net_name} {
  global net_loads at spare_place model_fixed
  set points {}
  if {[dict exists $net_loads $net_name]} {
    foreach name [dict get $net_loads $net_name] {
      lappend points [dict get $spare_place [dict get $at $name]]
    }
  }
  if {[regexp {^allocates\[(\d)\]$} $net_name -> provider]} {
    lappend points [dict get $model_fixed [expr {$provider + 1}] gate_at]
  }
  if {[regexp {^allocate\[(\d)\]$} $net_name -> table]} {
    set points [concat $points [dict get $model_fixed $table loads]]
  }
  return $points
}

# the mapping's figures: arrivals by launching clock (clk for decodes and kept bits, axi_clk for enables),
# the worst margin, and the wire
proc plan_timing {{report 0}} {
  global topo gate_master gate_inputs gate_output net_loads at spare_place spare_type model_fixed cut margin_decode margin_enable
  global model_and model_derate model_pin model_wire_c
  set arrival {}
  set slew {}
  set wire 0
  set input_wire_delay {}
  # fixed inputs: enables and kept bits; the decodes follow their AND gates below
  dict for {j item} $model_fixed {
    dict set arrival kept\[$j\] [list [dict get $item kept] -1e9]
    dict set slew kept\[$j\] 40
  }
  set lines {}
  set worst 1e9
  set short 0
  set decoded {}
  foreach name $topo {
    set master [dict get $gate_master $name]
    set here [dict get $spare_place [dict get $at $name]]
    set clk -1e9
    set axi -1e9
    set slew_in 0
    set input_wire 0
    foreach net_name [dict get $gate_inputs $name] {
      if {[regexp {^enabled\[(\d)\]$} $net_name -> j]} {
        # the x4 buffer is fed by the register beside it, whose x1 output slows by the stub and pin that it
        # gains (6.5 ps and 14 ps of slew a femtofarad, as C0 and the trials read it)
        set stub [expr {$model_pin + $model_wire_c * [distance_um $here [dict get $model_fixed $j register_at]]}]
        set a [expr {[dict get $model_fixed $j register] + $model_derate * 6.5 * $stub}]
        set s [expr {[dict get $model_fixed $j register_slew] + 14 * $stub}]
        set w [expr {0.5 * 0.032 * 0.13 * pow([distance_um $here [dict get $model_fixed $j register_at]], 2)}]
        set axi [expr {max($axi, $a + $w)}]
        set slew_in [expr {max($slew_in, $s)}]
        continue
      }
      if {[regexp {^chosen_from\[(\d)\]$} $net_name -> p]} {
        set j [expr {$p + 1}]
        if {![dict exists $decoded $j]} {
          # the AND gate: its decode inputs, and allocates[p] on its displaced pin
          set from [dict get $model_fixed $j gate_at]
          lassign [net_model $from [load_points $net_name]] load wires length
          set wire [expr {$wire + $length}]
          # an AND gate rises from rising inputs and falls from falling ones, with delays of their own
          lassign [dict get $model_and [dict get $model_fixed $j gate_master]] rise_0 rise_slope fall_0 fall_slope
          set rise [expr {$model_derate * ($rise_0 + $rise_slope * $load)}]
          set fall [expr {$model_derate * ($fall_0 + $fall_slope * $load)}]
          set out_slew [expr {12 + 2.2 * $rise_slope * $load}]
          lassign [dict get $arrival allocates\[$p\]] a_clk a_axi
          set d_clk [expr {max([dict get $model_fixed $j decode_rise] + $rise, [dict get $model_fixed $j decode_fall] + $fall, \
            $a_clk + $rise)}]
          set d_axi [expr {$a_axi + $rise}]
          dict set decoded $j [list $d_clk $d_axi $out_slew $wires [load_points $net_name]]
        }
        lassign [dict get $decoded $j] d_clk d_axi s wires points
        set index [lsearch -exact $points $here]
        set w [expr {$index >= 0 ? [lindex $wires $index] : 0}]
        set clk [expr {max($clk, $d_clk + $w)}]
        set axi [expr {max($axi, $d_axi + $w)}]
        set slew_in [expr {max($slew_in, $s)}]
        continue
      }
      lassign [dict get $arrival $net_name] a_clk a_axi
      if {[regexp {^kept\[(\d)\]$} $net_name -> j]} {
        set w [expr {0.5 * 0.032 * 0.13 * pow([distance_um $here [dict get $model_fixed $j kept_at]], 2)}]
      } else {
        set w [dict get $input_wire_delay $net_name $here]
      }
      set clk [expr {max($clk, $a_clk + $w)}]
      set axi [expr {max($axi, $a_axi + $w)}]
      set slew_in [expr {max($slew_in, [dict get $slew $net_name])}]
    }
    set output [dict get $gate_output $name]
    set points [load_points $output]
    lassign [net_model $here $points] load wires length
    set wire [expr {$wire + $length}]
    lassign [stage [dict get $spare_type [dict get $at $name]] $load $slew_in] delay out_slew
    dict set arrival $output [list [expr {$clk + $delay}] [expr {$axi + $delay}]]
    dict set slew $output $out_slew
    set per_load {}
    foreach point $points w $wires {
      dict set per_load $point $w
    }
    dict set input_wire_delay $output $per_load
    if {[regexp {^allocate\[(\d)\]$} $output -> j]} {
      set due [dict get $model_fixed $j due]
      set m_clk [expr {$due - $margin_decode - ($clk + $delay)}]
      set m_axi [expr {$due - $margin_enable - ($axi + $delay)}]
      set worst [expr {min($worst, $m_clk, $m_axi)}]
      set short [expr {$short + min(0, $m_clk) + min(0, $m_axi)}]
      if {$report} {
        lappend lines [format "plan: allocate\[%d\] due %.1f ps; decodes arrive %.1f ps (margin %.1f over %.0f), enables %.1f ps (margin %.1f over %.0f)" \
          $j $due [expr {$clk + $delay}] $m_clk $margin_decode [expr {$axi + $delay}] $m_axi $margin_enable]
      }
    }
    if {$report} {
      set shown {}
      foreach figure [list [expr {$clk + $delay}] [expr {$axi + $delay}]] {
        lappend shown [expr {$figure < -1e8 ? "   none" : [format %7.1f $figure]}]
      }
      lappend lines [format "plan: %-20s %-9s on %-20s load %5.1f fF slew %5.1f delay %5.1f ps, arrival clk %s axi_clk %s" \
        $name [regsub {_ASAP7_75t_R$} $master {}] [[dict get $at $name] getName] $load $out_slew $delay {*}$shown]
    }
  }
  if {$report} {
    foreach line $lines {
      puts $line
    }
  }
  list $worst $short $wire
}

# start: each gate on the free spare nearest the AND gates, or its register for an enable's x4 buffer,
# the gates with the fewest candidates first
set at {}
set holder {}
set order [lsort -command {apply {{a b} {
  global gate_candidates
  set na [llength [dict get $gate_candidates $a]]
  set nb [llength [dict get $gate_candidates $b]]
  expr {$na != $nb ? $na - $nb : [string compare $a $b]}
}}} [dict keys $gate_master]]
foreach name $order {
  if {[regexp {^u_enabled_[bs](\d)$} $name -> table]} {
    set target [dict get $model_fixed $table register_at]
  } else {
    set target [list $anchor_x $anchor_y]
  }
  set best ""
  set best_distance 1e12
  foreach inst [dict get $gate_candidates $name] {
    if {[dict exists $holder $inst]} {
      continue
    }
    set distance [distance_um [dict get $spare_place $inst] $target]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare [dict get $gate_master $name] is left for $name"
  }
  dict set at $name $best
  dict set holder $best $name
}
lassign [plan_timing] start_worst start_short start_wire
# improve: move a gate to a free spare, or swap two gates whose spares serve both, while the worst margin
# grows, or holds and the sum of the margins short of their targets shrinks, or both hold and the wire
# shrinks
proc better {worst short wire best_worst best_short best_wire} {
  expr {$worst > $best_worst + 0.05 || ($worst > $best_worst - 0.05 && \
    ($short > $best_short + 0.05 || ($short > $best_short - 0.05 && $wire < $best_wire - 0.05)))}
}
lassign [list $start_worst $start_short $start_wire] plan_worst plan_short plan_wire
set rounds 0
set improved 1
while {$improved && $rounds < 30} {
  set improved 0
  incr rounds
  foreach name $order {
    set here [dict get $at $name]
    foreach inst [dict get $gate_candidates $name] {
      if {$inst eq $here} {
        continue
      }
      set other [expr {[dict exists $holder $inst] ? [dict get $holder $inst] : ""}]
      if {$other ne "" && [lsearch -exact [dict get $gate_candidates $other] $here] < 0} {
        continue
      }
      dict set at $name $inst
      if {$other ne ""} {
        dict set at $other $here
      }
      lassign [plan_timing] worst short wire
      if {[better $worst $short $wire $plan_worst $plan_short $plan_wire]} {
        lassign [list $worst $short $wire] plan_worst plan_short plan_wire
        dict unset holder $here
        dict set holder $inst $name
        if {$other ne ""} {
          dict set holder $here $other
        }
        set here $inst
        set improved 1
      } else {
        dict set at $name $here
        if {$other ne ""} {
          dict set at $other $inst
        }
      }
    }
  }
}
puts [format "plan: worst modelled margin %.1f ps, %.1f ps short in all, %.1f um of wire, from %.1f ps, %.1f ps and %.1f um at the start, %d rounds" \
  $plan_worst $plan_short $plan_wire $start_worst $start_short $start_wire $rounds]
plan_timing 1

# gates on the decodes' paths: those that a chosen_from[] reaches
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

# the wires: each spare takes its gate's nets
proc connect_spare {name spare connections} {
  global cut
  dict for {pin net_name} $connections {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect [cut_net $net_name]
  }
}
foreach gate $gates {
  lassign $gate name master connections
  set spare [dict get $at $name]
  set farthest 0
  foreach net_name [concat [dict get $gate_inputs $name] [list [dict get $gate_output $name]]] {
    set points [load_points $net_name]
    foreach other [concat [dict keys $gate_master]] {
      if {[dict get $gate_output $other] eq $net_name} {
        lappend points [dict get $spare_place [dict get $at $other]]
      }
    }
    foreach point $points {
      set farthest [expr {max($farthest, [distance_um $point [dict get $spare_place $spare]])}]
    }
  }
  connect_spare $name $spare $connections
  lappend taken $spare
  lappend mapping [list $name $master $spare [ord::microns_to_dbu $farthest] [dict exists $late_gates $name]]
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
  puts [format "mapped %-6s %-20s to %-22s at %7.2f %7.2f, %5.1f um to its farthest pin, %s, setup/hold slow %s/%s fast %s/%s ps" \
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

# clock arrivals against C0's: every register's within 2 ps, or the ECO stops; the crossing registers'
# are listed where they move by more than 0.1 ps, which the window check resolves (the window itself is
# checked by make check-window-c1)
set largest {crossing 0 other 0}
set largest_pin {crossing "" other ""}
set moved_arrivals 0
dict for {key arrival} [clock_arrivals] {
  if {![dict exists $start_arrivals $key]} {
    continue
  }
  set change [expr {$arrival - [dict get $start_arrivals $key]}]
  set kind [expr {[dict exists $crossing_pins [lindex $key 0]] ? "crossing" : "other"}]
  if {abs($change) > 0.05} {
    incr moved_arrivals
  }
  if {$kind eq "crossing" && abs($change) > 0.1} {
    puts [format "clock arrival moved beyond 0.1 ps: %.3f ps at %s (%s)" $change [join $key " at "] \
      [[[$block findITerm [lindex $key 0]] getNet] getName]]
  }
  if {abs($change) > abs([dict get $largest $kind])} {
    dict set largest $kind $change
    dict set largest_pin $kind [join $key " at "]
  }
}
puts [format "clock arrivals against C0: %d of %d moved by over 0.05 ps; the most %.3f ps at a crossing register (%s), %.3f ps at another (%s)" \
  $moved_arrivals [dict size $start_arrivals] [dict get $largest crossing] [dict get $largest_pin crossing] \
  [dict get $largest other] [dict get $largest_pin other]]
if {abs([dict get $largest crossing]) > 2.0 || abs([dict get $largest other]) > 2.0} {
  error "a register's clock arrival moved by more than 2 ps"
}
if {abs([dict get $largest crossing]) > 0.1} {
  puts [format "clock arrivals: a crossing register moved by %.3f ps, beyond the 0.1 ps bound" [dict get $largest crossing]]
}

# metal only: the same cells in the same places, and the wires that changed
set moved 0
dict for {name was} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $was} {
    incr moved
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $start_cells]}]
set rerouted {touched {} clock {} other {}}
dict for {name text} [wiring $block] {
  if {[dict exists $start_wiring $name] && [dict get $start_wiring $name] eq $text} {
    continue
  }
  set net [$block findNet $name]
  if {[dict exists $touched $net]} {
    dict lappend rerouted touched $name
  } elseif {[$net getSigType] eq "CLOCK"} {
    dict lappend rerouted clock $name
  } else {
    dict lappend rerouted other $name
  }
}
puts [format "cells: %d added, %d moved, resized or removed; spares taken %d; nets routed again: %d touched, %d other, clock %s" \
  $added $moved [llength $taken] [llength [dict get $rerouted touched]] [llength [dict get $rerouted other]] \
  [expr {[llength [dict get $rerouted clock]] ? [join [dict get $rerouted clock] {, }] : "none"}]]
# the nets that the fix routed again, listed
foreach name [lsort [dict get $rerouted touched]] {
  puts "routed again: $name"
}
if {$added || $moved} {
  error "the ECO changed cells, not metal alone"
}
# Only the fix's nets may change: a clock wire or another net that the router moved stops the ECO.
if {[llength [dict get $rerouted clock]] || [llength [dict get $rerouted other]]} {
  error "the router changed nets outside the fix: [join [concat [dict get $rerouted clock] [dict get $rerouted other]] {, }]"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
