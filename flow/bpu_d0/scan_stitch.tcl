set block [ord::get_db_block]
set band_height 5.4

# clock port behind a clock pin, through buffers and clock gates
proc clock_port {block iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# scan flops by clock, in bands of rows snaking from the east, where the scan pins are
set chains {clk 6 axi_clk 7}
set flops [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port $block [$inst findITerm CLK]]
  if {![dict exists $chains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chain"
  }
  lassign [$inst getLocation] x y
  set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
  set key [expr {$band % 2 ? $x : -$x}]
  dict lappend flops $port [list $band $key $inst]
}

foreach {port chain} $chains {
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $port]]]

  # The registers behind one clock gate follow each other where the first of them stands in the
  # snake, so that the chain crosses between the gated and the free clock once a gate.
  set position 0
  set start {}
  set grouped {}
  foreach flop $ordered {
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
    lappend grouped [list $group $position $inst]
    incr position
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $grouped]]

  # A synchronizer's first stage feeds its second and nothing else, so the second follows it in the chain.
  set second_stages {}
  foreach flop $ordered {
    set name [[lindex $flop 2] getName]
    if {[regexp {^(.*)\.stage_q} $name -> prefix]} {
      foreach other $ordered {
        if {[string match "$prefix.reset_n_q*" [[lindex $other 2] getName]]} {
          dict set second_stages $name [lindex $other 2]
        }
      }
    }
  }
  set insts {}
  foreach flop $ordered {
    set inst [lindex $flop 2]
    if {$inst in [dict values $second_stages]} continue
    lappend insts $inst
    if {[dict exists $second_stages [$inst getName]]} {
      lappend insts [dict get $second_stages [$inst getName]]
    }
  }

  # chain from scan_in through every flop of the clock
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the last flop drives scan_out through a buffer in place of the tie cell
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out
  set location [[lindex $insts end] getLocation]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain ($port): [llength $insts] flops, [dict size $start] clock gates' registers kept together"
}
global_connect
