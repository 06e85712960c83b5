source flow/scripts/bpu_table_report.tcl

# threshold mix and hold buffers, taps and fill left out
set counts {SL 0 L 0 R 0}
set hold_buffers 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr logic_cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts [format "threshold SLVT %d LVT %d RVT %d of %d cells, SLVT %.1f%%" \
  [dict get $counts SL] [dict get $counts L] [dict get $counts R] $logic_cells [expr {100.0 * [dict get $counts SL] / $logic_cells}]]
puts "hold buffers $hold_buffers"

if {$timed} {
  report_power -corner slow
}
