source [file dirname [info script]]/libraries.tcl
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_DB)
read_spef $out_dir/bpu_$corner.spef

# The model is written without the driving cells, whose delay would enter every arc. It is also written
# without case analysis and port exceptions, which the model would keep from one mode only: with them,
# scan_en's constant and the functional false paths from scan_in would remove the shift paths.
set source [open $out_dir/bpu_func_$corner.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^(set_driving_cell|set_case_analysis|set_false_path|set_max_delay) }]
close $source
set sdc_file $out_dir/timing/bpu_model_$corner.sdc
set target [open $sdc_file w]
puts $target [join $lines \n]
close $target
read_sdc $sdc_file

write_timing_model -library_name bpu_$corner -cell_name bpu $out_dir/bpu_$corner.lib

# abstract, netlist and a shell of the ports for reading the model back, once
if {$corner ne "slow"} {
  exit
}
set block [ord::get_db_block]

# The chip's bumps land on the M9 straps, but the grid gives the supply ports only the straps' ends at
# the die edge. Each M9 strap is made a pin of its supply for the abstract; the database is not saved.
set top_layer [[ord::get_db_tech] findLayer M9]
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set straps 0
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_layer} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  puts "$supply: $straps M9 straps as pins"
  if {!$straps} {
    puts "FAIL no M9 strap of $supply"
    exit 1
  }
}
write_abstract_lef -bloat_occupied_layers $out_dir/bpu.lef

# netlist without fill, decap and tap cells
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out_dir/bpu.v

set directions {}
set bits {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set base $name
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend bits $base $bit
  }
  dict set directions $base [string tolower [$bterm getIoType]]
}
set target [open $out_dir/timing/bpu_shell.v w]
set names [lsort [dict keys $directions]]
puts $target "module bpu_shell ([join $names {, }]);"
foreach name $names {
  set range ""
  if {[dict exists $bits $name]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
  }
  puts $target "  [dict get $directions $name] $range$name;"
}
puts $target "  bpu model ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $target "endmodule"
close $target
