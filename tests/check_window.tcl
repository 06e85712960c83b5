# clock-alignment window of a layout against a reference layout's, from path-class logs
# usage: tclsh tests/check_window.tcl NAME SLOW_LOG FAST_LOG REFERENCE_NAME REFERENCE_SLOW_LOG REFERENCE_FAST_LOG
if {[llength $argv] != 6} {
  puts "check window: six arguments expected"
  exit 1
}

# setup and hold slack of the two crossing classes at one corner
proc crossing_slacks {log} {
  if {![file isfile $log]} {
    puts "check window: no file $log"
    exit 1
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set slacks {}
  foreach class {axi_to_core core_to_axi} {
    if {![regexp -line "^class $class +setup +(-?\[0-9.\]+) +hold +(-?\[0-9.\]+) " $text -> setup hold]} {
      puts "check window: no line of class $class in $log"
      exit 1
    }
    dict set slacks $class [list $setup $hold]
  }
  return $slacks
}

# axi_clk may reach its pin late by as much as the clk to axi_clk hold and the axi_clk to clk setup
# allow, and early by as much as the reverse pair allows, at both corners
proc window {slow_log fast_log} {
  set late {}
  set early {}
  foreach log [list $slow_log $fast_log] {
    set slacks [crossing_slacks $log]
    lassign [dict get $slacks axi_to_core] axi_setup axi_hold
    lassign [dict get $slacks core_to_axi] core_setup core_hold
    lappend late $core_hold $axi_setup
    lappend early $axi_hold $core_setup
  }
  return [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::min {*}$early]]
}

lassign $argv name slow fast reference reference_slow reference_fast
lassign [window $slow $fast] late early
lassign [window $reference_slow $reference_fast] reference_late reference_early
puts [format "window of %s: axi_clk at most %.1f ps late and %.1f ps early" $name $late $early]
puts [format "window of %s: axi_clk at most %.1f ps late and %.1f ps early" $reference $reference_late $reference_early]
if {$late < $reference_late || $early < $reference_early} {
  puts "check window: $name allows less than $reference: FAIL"
  exit 1
}
puts "check window: $name allows at least what $reference allows: PASS"
