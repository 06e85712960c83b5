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

# The registers behind one clock gate follow each other where the first of them stands in the snake, so
# that the chain crosses between gated and ungated clocks once a gate and not at every row.
set position 0
set start {}
set ordered {}
foreach flop $flops {
  set inst [lindex $flop 2]
  set clock [[$inst findITerm CLK] getNet]
  set gated 0
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {$gated} {
    if {![dict exists $start $clock]} {
      dict set start $clock $position
    }
    set group [dict get $start $clock]
  } else {
    set group $position
  }
  lappend ordered [list $group $position $inst]
  incr position
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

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
puts "scan chain: [llength $flops] flops, [dict size $start] clock gates' registers kept together"
