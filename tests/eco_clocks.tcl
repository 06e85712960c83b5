# clock networks of the ECO against the frozen layout: cells, places and connections must be identical
# usage: tclsh tests/eco_clocks.tcl FROZEN_CLOCKS ECO_CLOCKS
lassign $argv frozen_file eco_file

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
if {$differences} {
  puts "CLOCK COMPARISON FAIL: $differences lines differ (- frozen only, + ECO only)"
  exit 1
}
puts "CLOCK COMPARISON PASS: clock cells, places and connections identical"
