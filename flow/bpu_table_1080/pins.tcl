# Every signal pin goes where the released partition has it, on the same layer, because the top is
# laid out against that abstract. Pins placed here are fixed, so the pin placer leaves them.
set stream [open $::env(TABLE_PIN_DEF)]
set def_text [read $stream]
close $stream
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_units]} {
  error "no units in $::env(TABLE_PIN_DEF)"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $def_text -> pin_section]} {
  error "no pins in $::env(TABLE_PIN_DEF)"
}

set placed 0
foreach entry [split $pin_section ";"] {
  if {![regexp {^\s*- (\S+) \+ NET} $entry -> name] || [regexp {USE (POWER|GROUND)} $entry]} continue
  if {![regexp {LAYER (\S+)} $entry -> layer] || ![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $entry -> x y]} {
    error "pin $name has no layer or place in $::env(TABLE_PIN_DEF)"
  }
  set name [string map {\\ {}} $name]
  place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $def_units}] [expr {double($y) / $def_units}]] -force_to_die_boundary
  incr placed
}

set signal_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$placed != $signal_pins} {
  error "placed $placed pins of the released layout, the design has $signal_pins signal pins"
}
puts "pins as released: $placed"
