source [file dirname [info script]]/def_pins.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# every signal pin where the reference layout has it, on its layer and with its rectangle
# The grade replaces B1 on the chip, so its pins are copied from B1's routed DEF rather than placed anew.
set reference [def_signal_pins $::env(PIN_REFERENCE_DEF)]
set scale [expr {double([$block getDefUnits]) / [dict get $reference ""]}]
dict unset reference ""
foreach name [dict keys $reference] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of the reference layout is not a port of the netlist"
  }
  lassign [dict get $reference $name] layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pin $name is on layer $layer_name, which the technology lacks"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $scale)}}]
  $bpin setPlacementStatus FIRM
}

set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} || [dict exists $reference [$bterm getName]] ? [continue] : [$bterm getName]}
}]
if {[llength $unplaced]} {
  error "ports that the reference layout does not place: $unplaced"
}
puts "pins copied from $::env(PIN_REFERENCE_DEF): [dict size $reference]"
