# cells that the ECO added, removed, moved and resized, against the frozen layout
# usage: tclsh tests/eco_size.tcl LEVEL LIMIT_PERCENT FROZEN_CELLS ECO_CELLS
lassign $argv level limit frozen_file eco_file

proc read_cells {file_name} {
  set cells {}
  set source [open $file_name]
  foreach line [split [string trim [read $source]] \n] {
    if {[llength $line] != 6 || [lindex $line 5] ni {logic physical}} {
      puts "FAIL unreadable line in $file_name: $line"
      exit 1
    }
    lassign $line name master x y orient kind
    dict set cells $name [list $master "$x $y $orient" $kind]
  }
  close $source
  return $cells
}

set frozen [read_cells $frozen_file]
set eco [read_cells $eco_file]
foreach kind {logic physical} {
  foreach change {added removed moved resized} {
    set count($kind,$change) 0
    set example($kind,$change) {}
  }
  set count($kind,base) 0
}

proc note {kind change name} {
  global count example
  incr count($kind,$change)
  if {[llength $example($kind,$change)] < 5} {
    lappend example($kind,$change) $name
  }
}

dict for {name cell} $frozen {
  lassign $cell master place kind
  incr count($kind,base)
  if {![dict exists $eco $name]} {
    note $kind removed $name
    continue
  }
  lassign [dict get $eco $name] eco_master eco_place
  if {$eco_place ne $place} {
    note $kind moved $name
  }
  if {$eco_master ne $master} {
    note $kind resized $name
  }
}
dict for {name cell} $eco {
  if {![dict exists $frozen $name]} {
    note [lindex $cell 2] added $name
  }
}

if {!$count(logic,base)} {
  puts "FAIL no cells in $frozen_file"
  exit 1
}
puts [format "%-10s %8s %8s %8s %8s %8s" $level cells added removed moved resized]
foreach kind {logic physical} {
  puts [format "%-10s %8d %8d %8d %8d %8d" $kind $count($kind,base) $count($kind,added) $count($kind,removed) $count($kind,moved) $count($kind,resized)]
}
foreach change {added removed moved resized} {
  if {[llength $example(logic,$change)]} {
    puts "$change, first: [join $example(logic,$change) {, }]"
  }
}

# Resized cells are free. Added, removed and moved logic cells count against the limit, and fill, decap
# and tap cells, which the router replaces around any change, are left out.
set changed [expr {$count(logic,added) + $count(logic,removed) + $count(logic,moved)}]
set share [expr {100.0 * $changed / $count(logic,base)}]
set verdict [expr {$share > $limit ? "FAIL" : "PASS"}]
puts [format "ECO SIZE %s %s: %d of %d cells added, removed or moved, %.2f%% against %s%%" $level $verdict $changed $count(logic,base) $share $limit]
exit [expr {$verdict eq "FAIL"}]
