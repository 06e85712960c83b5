# clock networks of the ECO against the frozen layout: cells, places and connections must be identical
# usage: tclsh tests/eco_clocks.tcl FROZEN_CLOCKS ECO_CLOCKS [ADDED_SINK_PATTERN ...]
set argv [lassign $argv frozen_file eco_file]
set added_patterns $argv

proc read_network {file_name} {
  set source [open $file_name]
  set lines [split [string trim [read $source]] \n]
  close $source
  set network {}
  set wires {}
  foreach line $lines {
    switch [lindex [split $line] 1] {
      cell - net { dict set network $line 1 }
      wire { dict set wires [lrange [split $line] 0 2] [lindex [split $line] 3] }
      default {
        puts "FAIL unreadable line in $file_name: $line"
        exit 1
      }
    }
  }
  if {![llength [lsearch -all [dict keys $network] "* cell *"]]} {
    puts "FAIL no clock cells in $file_name"
    exit 1
  }
  return [list $network $wires]
}

lassign [read_network $frozen_file] frozen frozen_wires
lassign [read_network $eco_file] eco eco_wires

# Registers that the ECO adds on purpose are taken out of its network, as cells and as loads, once
# they are found to be new sinks and nothing else. Every pattern must match one of them.
proc added_sink {name} {
  foreach pattern $::added_patterns {
    if {[string match $pattern $name]} {
      return $pattern
    }
  }
  return ""
}
set added_sinks {}
set matched {}
foreach line [dict keys $eco] {
  lassign [split $line] clock kind name
  if {$kind ne "cell" || [added_sink $name] eq ""} {
    continue
  }
  if {[dict exists $frozen $line]} {
    puts "FAIL $name is in the frozen layout too"
    exit 1
  }
  dict set matched [added_sink $name] 1
  lappend added_sinks "$clock $name"
  dict unset eco $line
}
foreach line [dict keys $eco] {
  lassign [split $line] clock kind name
  if {$kind ne "net" || ![llength [lsearch -all -glob $added_sinks "$clock *"]]} {
    continue
  }
  set arrow [lsearch -exact [split $line] ->]
  set kept [lrange [split $line] 0 $arrow]
  set removed 0
  foreach load [lrange [split $line] $arrow+1 end] {
    if {"$clock [file dirname $load]" in $added_sinks} {
      incr removed
    } else {
      lappend kept $load
    }
  }
  if {$removed} {
    dict unset eco $line
    dict set eco [join $kept " "] 1
  }
}
foreach pattern $added_patterns {
  if {![dict exists $matched $pattern]} {
    puts "FAIL no new sink matches $pattern"
    exit 1
  }
}

set differences 0
foreach line [lsort -dictionary [dict keys $frozen]] {
  if {![dict exists $eco $line]} {
    puts "- $line"
    incr differences
  }
}
foreach line [lsort -dictionary [dict keys $eco]] {
  if {![dict exists $frozen $line]} {
    puts "+ $line"
    incr differences
  }
}

# Rerouted clock wires are reported for the timing runs, and are not judged here.
set rerouted 0
dict for {net length} $frozen_wires {
  if {[dict exists $eco_wires $net] && abs([dict get $eco_wires $net] - $length) > 0.0005} {
    incr rerouted
  }
}

foreach clock [lsort -unique [lmap line [dict keys $frozen] {lindex [split $line] 0}]] {
  set cells [llength [lsearch -all [dict keys $frozen] "$clock cell *"]]
  set nets [llength [lsearch -all [dict keys $frozen] "$clock net *"]]
  puts "$clock: $cells cells and $nets nets in the frozen layout"
}
puts "$rerouted clock nets with another wire length (not judged)"
foreach sink [lsort -dictionary $added_sinks] {
  puts "added sink: $sink"
}
if {$differences} {
  puts "CLOCK COMPARISON FAIL: $differences lines differ (- frozen only, + ECO only)"
  exit 1
}
puts "CLOCK COMPARISON PASS: clock cells, places and connections identical"
