read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# masters without a signal pin
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}

set left_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  }
}
puts "physical cells left out: $left_out ([join $physical {, }])"
write_verilog -remove_cells $physical $::env(PLACED_NETLIST)
