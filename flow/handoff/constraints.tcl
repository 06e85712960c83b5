source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/port_slack.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir/timing

read_db $::env(HANDOFF_DB)

# parasitics of the routed layout, extracted in the functional mode's session
# ASAP7 has one set of extraction rules, so both corners' files come from the same model.
set spef_file $out_dir/bpu_$corner.spef
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
}
read_spef $spef_file

# the mode's constraints with the built tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_port_slack $out_dir/timing/ports_${mode}_${corner}_signoff.txt

# worst paths between the two clocks, which bound the skew that the chip may leave between their pins
if {$mode eq "func"} {
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to]] 0]
      if {$path eq ""} {
        puts "FAIL no path from $from to $to"
        exit 1
      }
      puts [format "crossing %s %s to %s %s slack %.1f ps" $corner $from $to [dict get {max setup min hold} $side] [get_property $path slack]]
    }
  }
}

# The timer writes the constraints with each port delay on the reference register that sign-off's helper
# picks near the mean arrival. Each delay is rewritten against the clock pin with that register's arrival
# as the timer applies it (late for an input's max and an output's min, early for the others), so that
# the file stands alone and gives sign-off's port slack against the layout or a timing model.
set written $out_dir/timing/bpu_${mode}_${corner}_written.sdc
write_sdc -digits 4 $written
set source [open $written]
set text [string map [list "\\\n" ""] [read $source]]
close $source

set lines {}
set budgets {}
set references {}
foreach line [split $text \n] {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set pattern {^(set_(input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*\[get_ports \{([^\}]+)\}\])$}
  if {[regexp $pattern $line -> command direction value clock options reference rest port]} {
    set side [expr {[string match "*-max*" $options] ? "max" : "min"}]
    set pin [get_pins $reference]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict set references $clock [list $reference $early $late]
    switch $direction$side {
      inputmax { set resolved [expr {$value + $late}] }
      inputmin { set resolved [expr {$value + $early}] }
      outputmax { set resolved [expr {$value - $early}] }
      outputmin { set resolved [expr {$value - $late}] }
    }
    set line [format "%s %.4f -clock \[get_clocks {%s}\] %s%s" $command $resolved $clock $options $rest]
    dict set budgets $port $direction$side [list $clock $value]
  } elseif {[regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] (.*)\[get_ports \{([^\}]+)\}\]$} $line -> direction value clock options port]} {
    set side [expr {[string match "*-max*" $options] ? "max" : "min"}]
    dict set budgets $port $direction$side [list $clock $value]
  } elseif {[regexp {^set_max_delay .* ([0-9.]+)$} $line -> value]} {
    foreach port [regexp -all -inline {get_ports \{[^\}]+\}} $line] {
      dict set budgets [string range $port 11 end-1] maxdelay [list "" $value]
    }
  } elseif {[string match "set_false_path -setup *" $line]} {
    foreach port [regexp -all -inline {get_ports \{[^\}]+\}} $line] {
      dict set budgets [string range $port 11 end-1] setup false
    }
  } elseif {[regexp {^set_case_analysis ([01]) \[get_ports \{([^\}]+)\}\]$} $line -> value port]} {
    dict set budgets $port case $value
  } elseif {[string match "*-reference_pin*" $line]} {
    puts "FAIL a port delay that the script cannot rewrite: $line"
    exit 1
  }
  lappend lines $line
}
dict for {clock reference} $references {
  lassign $reference pin early late
  puts [format "reference %s %s %s %s early %.1f late %.1f ps mean %.1f ps" $mode $corner $clock $pin $early $late [mean_clock_arrival $clock]]
}

# stand-alone constraints of this mode and corner
set handoff_sdc $out_dir/bpu_${mode}_${corner}.sdc
set target [open $handoff_sdc w]
puts $target "# bpu $::env(HANDOFF_REVISION), mode $mode, $corner corner"
dict for {clock reference} $references {
  lassign $reference pin early late
  puts $target [format "# %s port delays count from the clock pin and include the arrival at %s, %.1f ps early and %.1f ps late" $clock $pin $early $late]
}
puts $target [join $lines \n]
close $target

# budgets as the project's constraints give them, for the pin list
set target [open $out_dir/timing/budgets_${mode}_${corner}.txt w]
dict for {port sides} $budgets {
  puts $target [list $port $sides]
}
close $target
puts "wrote $handoff_sdc, budgets of [dict size $budgets] ports"
