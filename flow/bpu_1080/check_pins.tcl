# every signal pin of a layout against the reference layout: name, layer and rectangle
lassign $argv reference_path layout_path
source [file dirname [info script]]/def_pins.tcl
set reference [def_signal_pins $reference_path]
set layout [def_signal_pins $layout_path]
if {[dict get $reference ""] != [dict get $layout ""]} {
  puts "pins: the two files have different distance units"
  exit 1
}
dict unset reference ""
dict unset layout ""

set faults 0
dict for {name shape} $reference {
  if {![dict exists $layout $name]} {
    puts "pins: $name is missing"
    incr faults
  } elseif {[dict get $layout $name] ne $shape} {
    puts "pins: $name is [dict get $layout $name], reference $shape"
    incr faults
  }
}
foreach name [dict keys $layout] {
  if {![dict exists $reference $name]} {
    puts "pins: $name is not in the reference"
    incr faults
  }
}
puts "pins: [dict size $layout] of the layout against [dict size $reference] of the reference, $faults differ"
exit [expr {$faults > 0}]
