# Copies of the routed partition's final DEF and netlist, each with one spare flop case, for the scan
# checks. The added cells stand on a chain flop's site, since neither check looks at overlaps.
lassign $argv def_path netlist_path output

set file [open $def_path]
set original_def [read $file]
close $file
set file [open $netlist_path]
set original_netlist [read $file]
close $file

# netlist cells and the input pins on each net
set cells {}
set loads {}
set index 0
foreach statement [split $original_netlist ";"] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> master name body] && $master ni {module input output wire inout}} {
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      dict set pins $pin $net
      if {$pin ni {Y QN Q L H CON SN GCLK}} {
        dict lappend loads $net [list $name $pin]
      }
    }
    dict set cells $name [list $index $master $pins]
  }
  incr index
}

# a chain flop whose output feeds the next flop's SI directly and functional logic besides
set flop ""
dict for {name cell} $cells {
  lassign $cell - master pins
  if {![string match SDFH* $master] || ![regexp {^clknet_leaf_} [dict get $pins CLK]]} continue
  set next {}
  set functional 0
  foreach load [dict get $loads [dict get $pins QN]] {
    lassign $load load_name load_pin
    if {$load_pin eq "SI" && [string match SDFH* [lindex [dict get $cells $load_name] 1]]} {
      lappend next $load_name
    } else {
      incr functional
    }
  }
  if {[llength $next] == 1 && $functional > 0} {
    set flop $name
    set follower [lindex $next 0]
    break
  }
}
if {$flop eq ""} {
  puts "spare scan cases: no chain flop feeds the next flop directly"
  exit 1
}
set flop_pins [lindex [dict get $cells $flop] 2]
set clock [dict get $flop_pins CLK]
set chain_net [dict get $flop_pins QN]
set scan_net [dict get $flop_pins SI]
set enable_net [dict get $flop_pins SE]

# names as the DEF writes them, and as a netlist refers to them
proc def_name {name} {
  string map {[ \\[ ] \\]} [regsub {^\\} $name {}]
}

proc reference {name} {
  expr {[string index $name 0] eq "\\" ? "$name " : $name}
}

set at [string first "\n    - [def_name $flop] " $original_def]
set line [string range $original_def $at+1 [string first "\n" $original_def $at+1]-1]
if {$at < 0 || ![regexp {\+ PLACED (\( \d+ \d+ \) \S+) ;$} $line -> site]} {
  puts "spare scan cases: no placed component [def_name $flop] in $def_path"
  exit 1
}

# a pin added to a net of the DEF
proc def_connect {inst pin net} {
  global def
  set at [string first "\n    - [def_name $net] (" $def [string first "\nNETS " $def]]
  if {$at < 0} {
    error "no net [def_name $net] in the DEF"
  }
  set at [expr {$at + [string length "\n    - [def_name $net] "]}]
  set def "[string range $def 0 $at-1]( [def_name $inst] $pin ) [string range $def $at end]"
}

# a pin moved to another net, in the DEF and the netlist
proc move {inst pin net} {
  global def statements cells
  set connection "( [def_name $inst] $pin )"
  set at [string first $connection $def [string first "\nNETS " $def]]
  if {$at < 0} {
    error "no pin $pin of [def_name $inst] in the DEF"
  }
  set end [expr {$at + [string length $connection]}]
  if {[string index $def $end] ne " "} {
    incr end -1
  }
  set def [string replace $def $at $end]
  def_connect $inst $pin $net

  set index [lindex [dict get $cells $inst] 0]
  set statement [lindex $statements $index]
  if {![regexp -indices "\\.$pin\\(\[^()\]*\\)" $statement range]} {
    error "no pin $pin of $inst in the netlist"
  }
  lset statements $index [string replace $statement {*}$range ".$pin\([reference $net])"]
}

# cells and nets added to the DEF and to the end of the module
proc add {components nets verilog} {
  global def statements
  regexp {\nCOMPONENTS (\d+) ;} $def -> count
  regsub {\nCOMPONENTS \d+ ;} $def "\nCOMPONENTS [expr {$count + [llength [split [string trim $components] \n]]}] ;" def
  set at [string first "END COMPONENTS" $def]
  set def [string range $def 0 $at-1]$components[string range $def $at end]
  regexp {\nNETS (\d+) ;} $def -> count
  regsub {\nNETS \d+ ;} $def "\nNETS [expr {$count + [llength [split [string trim $nets] \n]]}] ;" def
  set at [string first "END NETS" $def]
  set def [string range $def 0 $at-1]$nets[string range $def $at end]
  set last [expr {[llength $statements] - 1}]
  lset statements $last "$verilog[lindex $statements $last]"
}

set tie "    - spare_g0_tie TIELOx1_ASAP7_75t_R + PLACED $site ;\n"
set spare "    - spare_g0_flop SDFHx1_ASAP7_75t_R + PLACED $site ;\n"
set tie_cell "\n wire spare_g0_low;\n TIELOx1_ASAP7_75t_R spare_g0_tie (.L(spare_g0_low));"

foreach case {tied stitched enabled renamed} {
  set def $original_def
  set statements [split $original_netlist ";"]

  switch $case {
    tied {
      # a well-formed spare group
      add $tie$spare \
        "    - spare_g0_low ( spare_g0_tie L ) ( spare_g0_flop D ) ( spare_g0_flop SI ) ( spare_g0_flop SE ) + USE SIGNAL ;\n" \
        "$tie_cell\n SDFHx1_ASAP7_75t_R spare_g0_flop (.CLK([reference $clock]),\n    .D(spare_g0_low),\n    .SE(spare_g0_low),\n    .SI(spare_g0_low));"
      def_connect spare_g0_flop CLK $clock
      set summary "spare_g0_flop with D, SI and SE on spare_g0_tie, CLK on $clock, QN open"
    }
    stitched {
      # the spare flop in the chain
      add $tie$spare \
        "    - spare_g0_low ( spare_g0_tie L ) ( spare_g0_flop D ) ( spare_g0_flop SE ) + USE SIGNAL ;\n    - spare_g0_chain ( spare_g0_flop QN ) + USE SIGNAL ;\n" \
        "$tie_cell\n wire spare_g0_chain;\n SDFHx1_ASAP7_75t_R spare_g0_flop (.CLK([reference $clock]),\n    .QN(spare_g0_chain),\n    .D(spare_g0_low),\n    .SE(spare_g0_low),\n    .SI([reference $chain_net]));"
      def_connect spare_g0_flop CLK $clock
      def_connect spare_g0_flop SI $chain_net
      move $follower SI spare_g0_chain
      set summary "spare_g0_flop between $flop and $follower, D and SE on spare_g0_tie"
    }
    enabled {
      # the spare flop on scan_en
      add $tie$spare \
        "    - spare_g0_low ( spare_g0_tie L ) ( spare_g0_flop D ) ( spare_g0_flop SI ) + USE SIGNAL ;\n" \
        "$tie_cell\n SDFHx1_ASAP7_75t_R spare_g0_flop (.CLK([reference $clock]),\n    .D(spare_g0_low),\n    .SE([reference $enable_net]),\n    .SI(spare_g0_low));"
      def_connect spare_g0_flop CLK $clock
      def_connect spare_g0_flop SE $enable_net
      set summary "spare_g0_flop with D and SI on spare_g0_tie, SE on $enable_net"
    }
    renamed {
      # a functional flop off the chain, named as a spare
      add $tie "    - spare_g0_low ( spare_g0_tie L ) + USE SIGNAL ;\n" $tie_cell
      move $flop SI spare_g0_low
      move $flop SE spare_g0_low
      move $follower SI $scan_net

      set renamed [expr {[string index $flop 0] eq "\\" ? "\\spare_[string range $flop 1 end]" : "spare_$flop"}]
      set nets_at [string first "\nNETS " $def]
      set components [string map [list "\n    - [def_name $flop] " "\n    - [def_name $renamed] "] [string range $def 0 $nets_at-1]]
      set nets [string map [list "( [def_name $flop] " "( [def_name $renamed] "] [string range $def $nets_at end]]
      set def $components$nets
      set index [lindex [dict get $cells $flop] 0]
      set statement [lindex $statements $index]
      set at [string first " [reference $flop]" $statement]
      if {$at < 0} {
        error "no instance $flop in the netlist"
      }
      lset statements $index [string replace $statement $at [expr {$at + [string length " [reference $flop]"] - 1}] " [reference $renamed]"]
      set summary "$flop renamed [def_name $renamed], D on its own logic, SI and SE on spare_g0_tie, $follower after the flop before it"
    }
  }

  file mkdir $output/$case
  set file [open $output/$case/6_final.def w]
  puts -nonewline $file $def
  close $file
  set file [open $output/$case/6_final.v w]
  puts -nonewline $file [join $statements ";"]
  close $file
  puts "$case: $summary"
}
