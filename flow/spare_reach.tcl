set platform_dir $::env(FLOW_HOME)/platforms/asap7
set work_dir $::env(SPARE_REACH_DIR)
set spares {NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 AOI221x1 OAI22x1 XOR2x1 INVx2 BUFx2 BUFx4}
set distances {1 10 20 30 40 50 60 80}
file mkdir $work_dir

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*] {
  read_liberty $lib
}

# one path per spare and distance: a driver, a wire out to the spare, a wire back to the load
# The spare's first input carries the path, its other inputs are tied to the side inputs.
set verilog $work_dir/reach.v
set out [open $verilog w]
set ports {}
foreach spare $spares {
  foreach distance $distances {
    lappend ports "input in_${spare}_$distance" "input side_${spare}_$distance" "output out_${spare}_$distance"
  }
}
puts $out "module reach (\n  [join $ports ",\n  "]\n);"
foreach spare $spares {
  foreach distance $distances {
    set path ${spare}_$distance
    puts $out "  wire a_$path, y_$path;"
    puts $out "  INVx2_ASAP7_75t_R d_$path (.A(in_$path), .Y(a_$path));"
    set pins {}
    foreach pin {A A1 A2 B B1 B2 C} {
      if {[llength [get_lib_pins -quiet */${spare}_ASAP7_75t_R/$pin]]} {
        lappend pins $pin
      }
    }
    set connections [list ".[lindex $pins 0](a_$path)"]
    foreach pin [lrange $pins 1 end] {
      lappend connections ".$pin\(side_$path)"
    }
    puts $out "  ${spare}_ASAP7_75t_R s_$path ([join $connections ", "], .Y(y_$path));"
    puts $out "  INVx1_ASAP7_75t_R l_$path (.A(y_$path), .Y(out_$path));"
  }
}
puts $out "endmodule"
close $out

read_verilog $verilog
link_design reach
initialize_floorplan -die_area {0 0 400 400} -core_area {10 10 390 390} -site asap7sc7p5t
source $platform_dir/setRC.tcl

create_clock -name virtual -period 10000
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 1 [all_outputs]

# driver and load side by side, the spare half the distance east and half north of them
set block [ord::get_db_block]
set row 0
foreach spare $spares {
  foreach distance $distances {
    set path ${spare}_$distance
    set x [expr {20 + ($row % 4) * 95}]
    set y [expr {20 + ($row / 4) * 10.8}]
    foreach {name dx dy} [list d_$path 0 0 l_$path 0 1.08 s_$path [expr {$distance / 2.0}] [expr {$distance / 2.0}]] {
      set inst [$block findInst $name]
      $inst setLocation [ord::microns_to_dbu [expr {$x + $dx}]] [ord::microns_to_dbu [expr {$y + $dy}]]
      $inst setPlacementStatus PLACED
    }
    incr row
  }
}
estimate_parasitics -placement

# delay from the driver's input to the load's input, and what the distance adds to it
set report [open $work_dir/spare_reach.txt w]
puts $report [format "%-10s %s" spare [join [lmap distance $distances {format "%7s" ${distance}um}]]]
foreach spare $spares {
  set line [format "%-10s" $spare]
  set base ""
  foreach distance $distances {
    set path ${spare}_$distance
    set start [get_property [get_pins d_$path/A] arrival_max_rise]
    set end [get_property [get_pins l_$path/A] arrival_max_rise]
    set delay [expr {$end - $start}]
    if {$base eq ""} {
      set base $delay
    }
    append line [format " %7.1f" [expr {$delay - $base}]]
  }
  puts $report $line
}
close $report
puts [exec cat $work_dir/spare_reach.txt]
