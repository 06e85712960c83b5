# pins of one hand-off pin list against another's: name, direction, edge, layer, centre and width
# usage: tclsh tests/compare_pins.tcl REFERENCE CANDIDATE

lassign $argv reference_file candidate_file

proc read_pins {file_name} {
  set pins {}
  set source [open $file_name]
  set header ""
  foreach line [split [read $source] \n] {
    if {[regexp {^   :header: (.*)$} $line -> header]} {
      set columns [split [string map {", " ,} $header] ,]
      if {[lrange $columns 0 6] ne {Pin Direction Edge Layer {X (um)} {Y (um)} {Width (um)}}} {
        puts "FAIL $file_name has the columns '$header'"
        exit 1
      }
      continue
    }
    if {![string match "   *" $line] || $header eq ""} {
      continue
    }
    set fields [split [string map {", " ,} [string trim $line]] ,]
    if {[llength $fields] != [llength $columns]} {
      puts "FAIL unreadable row in $file_name: $line"
      exit 1
    }
    lassign $fields name direction edge layer x y width
    foreach value [list $x $y $width] {
      if {![string is double -strict $value]} {
        puts "FAIL unreadable position in $file_name: $line"
        exit 1
      }
    }
    if {[dict exists $pins $name]} {
      puts "FAIL $name appears twice in $file_name"
      exit 1
    }
    dict set pins $name [list $direction $edge $layer $x $y $width]
  }
  close $source
  if {![dict size $pins]} {
    puts "FAIL no pins in $file_name"
    exit 1
  }
  return $pins
}

set reference [read_pins $reference_file]
set candidate [read_pins $candidate_file]
set misses 0

# Positions are written to the nanometre, so they must match as text.
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $reference] [dict keys $candidate]]]] {
  if {![dict exists $candidate $name]} {
    puts "FAIL $name is missing"
    incr misses
    continue
  }
  if {![dict exists $reference $name]} {
    puts "FAIL $name is not in the reference"
    incr misses
    continue
  }
  foreach field {direction edge layer x y width} expected [dict get $reference $name] found [dict get $candidate $name] {
    if {$expected ne $found} {
      puts "FAIL $name $field: $found, reference $expected"
      incr misses
    }
  }
}

puts "[dict size $reference] pins in the reference, [dict size $candidate] in the candidate"
if {$misses} {
  puts "PIN LIST FAIL: $misses of the compared fields differ"
  exit 1
}
puts "PIN LIST PASS: every pin's name, direction, edge, layer, centre and width as the reference's"
