# clock-alignment window of a layout against a reference layout's, from path-class logs
# usage: tclsh tests/check_window.tcl NAME SLOW_LOG FAST_LOG REFERENCE_NAME REFERENCE_SLOW_LOG REFERENCE_FAST_LOG [MARGIN_PS]
# With a margin, each side must exceed the reference's by at least that much.
if {[llength $argv] ni {6 7}} {
  puts "check window: six or seven arguments expected"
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

lassign $argv name slow fast reference reference_slow reference_fast margin
if {$margin eq ""} {
  set margin 0
} elseif {![string is double -strict $margin] || $margin < 0} {
  puts "check window: margin '$margin' is not a number of ps"
  exit 1
}
lassign [window $slow $fast] late early
lassign [window $reference_slow $reference_fast] reference_late reference_early
puts [format "window of %s: axi_clk at most %.1f ps late and %.1f ps early" $name $late $early]
puts [format "window of %s: axi_clk at most %.1f ps late and %.1f ps early" $reference $reference_late $reference_early]
if {$margin > 0} {
  set reference_late [expr {round(($reference_late + $margin) * 10) / 10.0}]
  set reference_early [expr {round(($reference_early + $margin) * 10) / 10.0}]
  puts [format "check window: %s must allow %.1f ps late and %.1f ps early, %.1f ps more than %s" \
    $name $reference_late $reference_early $margin $reference]
}
if {$late < $reference_late || $early < $reference_early} {
  puts "check window: $name allows less than $reference: FAIL"
  exit 1
}
if {$margin > 0} {
  puts "check window: $name allows what $reference allows with $margin ps to spare: PASS"
} else {
  puts "check window: $name allows at least what $reference allows: PASS"
}
