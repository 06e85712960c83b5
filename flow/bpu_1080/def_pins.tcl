# signal pins of a DEF file as a dict: name -> {layer xmin ymin xmax ymax} in the file's units,
# with the file's units under the key ""
proc def_signal_pins {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $text -> units]} {
    error "$path has no distance units"
  }
  if {![regexp {\nPINS\s+(\d+)\s*;(.*?)\nEND PINS} $text -> count section]} {
    error "$path has no PINS section"
  }
  set pins [dict create "" $units]
  set statements [lrange [split $section ";"] 0 end-1]
  if {[llength $statements] != $count} {
    error "$path lists $count pins and holds [llength $statements]"
  }
  foreach statement $statements {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
      error "unparsed pin in $path: [string trim $statement]"
    }
    if {[regexp {\+\s+SPECIAL|\+\s+USE\s+(POWER|GROUND)} $statement]} continue
    set shapes [regexp -all -inline {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement]
    if {[llength $shapes] != 6} {
      error "pin $name in $path has [expr {[llength $shapes] / 6}] shapes, one expected"
    }
    lassign $shapes -> layer x1 y1 x2 y2
    if {![regexp {\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> status x y orient]} {
      error "pin $name in $path is not placed"
    }
    if {$orient ne "N"} {
      error "pin $name in $path has orientation $orient, only N is read"
    }
    dict set pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $pins
}
