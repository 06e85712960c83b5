set block [ord::get_db_block]
set band_height 5.4

# scan flops in bands of rows, snaking east and west
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $band $key $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

# chain from scan_in through every flop
set previous [$block findNet scan_in]
foreach flop $flops {
  set inst [lindex $flop 2]
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}

# the last flop drives scan_out through a buffer in place of the tie cell
set scan_out [$block findNet scan_out]
foreach iterm [$scan_out getITerms] {
  if {[$iterm isOutputSignal]} {
    set tie [$iterm getInst]
    odb::dbInst_destroy $tie
  }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer]
[$buffer findITerm A] connect $previous
[$buffer findITerm Y] connect $scan_out
global_connect
puts "scan chain: [llength $flops] flops"
