read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
if {$::env(FAULT) eq "macro"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      $inst setPlacementStatus PLACED
      $inst setLocation [$box xMin] [expr {[$box yMin] + 100}]
      $inst setPlacementStatus FIRM
      break
    }
  }
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER"} { $iterm disconnect }
      }
      break
    }
  }
}
write_db $::env(TARGET_DB)
