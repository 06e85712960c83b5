set block [ord::get_db_block]
set core [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# the span between the bank columns and their keep-outs
set bank_width 0
set bank_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bank_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set bank_top [expr {max($bank_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
}
set middle_left [expr {$bank_width + 4}]
set middle_right [expr {$core_right - $bank_width - 4}]

# lookup and results on the north edge, update operations on the south edge
set north_pins [lmap port [get_ports {lk_* res_*}] { get_name $port }]
set south_pins [lmap port [get_ports uq_*] { get_name $port }]
set_io_pin_constraint -pin_names $north_pins -region top:$middle_left-$middle_right
set_io_pin_constraint -pin_names $south_pins -region bottom:$middle_left-$middle_right

# clock, reset, scan and strap on the east edge, above the bank column
set east_pins [lmap port [get_ports {clk rst_n scan_* cfg_*}] { get_name $port }]
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$bank_top + 0.3}]-[expr {$core_top - 0.1}]
