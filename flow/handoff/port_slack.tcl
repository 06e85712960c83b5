# worst setup and hold slack through each signal port but the clocks, in ps
proc write_port_slack {file_name} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set target [open $file_name w]
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    if {$port in $clock_ports || [get_property $object direction] ni {input output}} {
      continue
    }
    puts $target [list $port [get_property $object slack_max] [get_property $object slack_min]]
  }
  close $target
}
