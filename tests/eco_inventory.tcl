# cells and clock networks of one routed database, as text for the ECO checks
read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set inventory $::env(ECO_INVENTORY)

proc place {inst} {
  lassign [$inst getLocation] x y
  format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# every cell with its place; fill, decap and tap cells have no signal pin
set target [open $inventory.cells w]
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  puts $target "[place $inst] [expr {$signals ? "logic" : "physical"}]"
}
close $target

# Each clock network is followed from its port through every clock net, the nets that the flow marks
# as clock nets when it builds the tree. A cell whose outputs drive no clock net is a sink.
set target [open $inventory.clocks w]
foreach clock $::env(ECO_CLOCKS) {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL no clock port $clock"
    exit 1
  }
  set queue [list [$bterm getNet]]
  set seen {}
  set cells {}
  set nets {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set drivers [lmap port [$net getBTerms] {expr {[$port getIoType] eq "INPUT" ? "port:[$port getName]" : [continue]}}]
    set loads [lmap port [$net getBTerms] {expr {[$port getIoType] eq "OUTPUT" ? "port:[$port getName]" : [continue]}}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [pin_name $iterm]
        continue
      }
      lappend loads [pin_name $iterm]
      set inst [$iterm getInst]
      dict set cells [$inst getName] [place $inst]
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK"} {
          lappend queue $next
        }
      }
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [ord::dbu_to_microns [$wire getLength]]}]
    dict set nets [$net getName] [list [lsort $drivers] [lsort -dictionary $loads] $length]
  }
  foreach name [lsort -dictionary [dict keys $cells]] {
    puts $target "$clock cell [dict get $cells $name]"
  }
  foreach name [lsort -dictionary [dict keys $nets]] {
    lassign [dict get $nets $name] drivers loads length
    puts $target "$clock net $name [join $drivers { }] -> [join $loads { }]"
    puts $target [format "%s wire %s %.3f" $clock $name $length]
  }
  puts "$clock: [dict size $cells] cells on [dict size $nets] nets"
}
close $target
