set platform_dir $::env(FLOW_HOME)/platforms/asap7
set work_dir $::env(WIRE_DELAY_DIR)
set vt [expr {[info exists ::env(WIRE_DELAY_VT)] ? $::env(WIRE_DELAY_VT) : "R"}]
set chain_um 1200
set buffers {}
foreach size {x4 x8 x12f x16f} {
  lappend buffers BUF${size}_ASAP7_75t_$vt
}
set spacings {50 75 100 125 150 200 250}
set layers {M4 M5 M6 M7}
file mkdir $work_dir

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
  read_liberty $lib
}

# one chain per buffer and spacing
set verilog $work_dir/chains_$vt.v
set out [open $verilog w]
puts $out "module chains ("
set ports {}
foreach buffer $buffers {
  foreach spacing $spacings {
    lappend ports "input in_${buffer}_$spacing" "output out_${buffer}_$spacing"
  }
}
puts $out "  [join $ports ",\n  "]\n);"
foreach buffer $buffers {
  foreach spacing $spacings {
    set chain ${buffer}_$spacing
    set count [expr {$chain_um / $spacing + 1}]
    for {set i 0} {$i <= $count} {incr i} {
      puts $out "  wire n_${chain}_$i;"
    }
    puts $out "  assign n_${chain}_0 = in_$chain;"
    puts $out "  assign out_$chain = n_${chain}_$count;"
    for {set i 0} {$i < $count} {incr i} {
      puts $out "  $buffer b_${chain}_$i (.A(n_${chain}_$i), .Y(n_${chain}_[expr {$i + 1}]));"
    }
  }
}
puts $out "endmodule"
close $out

read_verilog $verilog
link_design chains
initialize_floorplan -die_area {0 0 1300 1300} -core_area {10 10 1290 1290} -site asap7sc7p5t
source $platform_dir/setRC.tcl

create_clock -name virtual -period 10000
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_$vt [all_inputs]
set_load 10 [all_outputs]

# buffers in a straight line, east-west for horizontal layers
proc place_chains {direction} {
  set block [ord::get_db_block]
  set row 0
  foreach buffer $::buffers {
    foreach spacing $::spacings {
      set count [expr {$::chain_um / $spacing + 1}]
      for {set i 0} {$i < $count} {incr i} {
        set inst [$block findInst b_${buffer}_${spacing}_$i]
        set along [ord::microns_to_dbu [expr {20 + $i * $spacing}]]
        set across [ord::microns_to_dbu [expr {20 + $row * 1.08}]]
        if {$direction eq "HORIZONTAL"} {
          $inst setLocation $along $across
        } else {
          $inst setLocation $across $along
        }
        $inst setPlacementStatus PLACED
      }
      incr row 6
    }
  }
}

# middle stages only, away from the chain's ends
set report [open $work_dir/wire_delay_$vt.txt w]
puts $report [format "%-6s %-22s %8s %12s %10s" layer buffer spacing ps_per_100um slew_ps]
foreach layer $layers {
  place_chains [[[ord::get_db_tech] findLayer $layer] getDirection]
  set_wire_rc -signal -layer $layer
  estimate_parasitics -placement
  foreach buffer $buffers {
    foreach spacing $spacings {
      set chain ${buffer}_$spacing
      set count [expr {$chain_um / $spacing + 1}]
      set first 2
      set last [expr {$count - 2}]
      set start [get_property [get_pins b_${chain}_$first/A] arrival_max_rise]
      set end [get_property [get_pins b_${chain}_$last/A] arrival_max_rise]
      set length [expr {($last - $first) * $spacing}]
      set slew [get_property [get_pins b_${chain}_$last/A] slew_max]
      puts $report [format "%-6s %-22s %8d %12.1f %10.1f" $layer $buffer $spacing [expr {100.0 * ($end - $start) / $length}] $slew]
    }
  }
}
close $report
