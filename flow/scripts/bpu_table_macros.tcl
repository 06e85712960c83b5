set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# banks by way and pair
# A lookup reads both ways of one pair, so way 0 stands in the west column and way 1 in the east, and
# each column holds pair 0 over pair 1. Both columns face their pins inward, the west one mirrored.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_bank\\?\[([0-3])\\?\]} [$inst getName] -> bank]} {
    error "macro [$inst getName] is no table bank"
  }
  dict set banks $bank $inst
}
if {[dict size $banks] != 4} {
  error "found [dict size $banks] table banks, expected 4"
}

set bank_width [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getHeight]]
# bank corners on rows and with their M4 pins on tracks, which meet every 2.16 um
set bank_grid 2.16
set column_bottom [expr {$bank_grid * ceil($core_bottom / $bank_grid)}]
set upper_bottom [expr {$column_bottom + $bank_grid * ceil($bank_height / $bank_grid)}]

foreach bank {0 1 2 3} {
  set way [expr {$bank & 1}]
  set pair [expr {$bank >> 1}]
  set y [expr {$pair ? $column_bottom : $upper_bottom}]
  if {$way == 0} {
    set x $core_left
    set orientation MY
  } else {
    set x [expr {$core_right - $bank_width}]
    set orientation R0
  }
  place_macro -macro_name [[dict get $banks $bank] getName] -location [list $x $y] -orientation $orientation
}
