# Flips the lowest bit of the last character on the first line of FILE that matches PATTERN, so that
# exactly one byte of a scratch copy changes.
lassign $argv path pattern

set source [open $path rb]
set data [read $source]
close $source

set start 0
set offset -1
foreach line [split $data \n] {
  if {[regexp -- $pattern $line] && [string length $line]} {
    set offset [expr {$start + [string length $line] - 1}]
    break
  }
  incr start [expr {[string length $line] + 1}]
}
if {$offset < 0} {
  puts "flip byte: no line of $path matches '$pattern'"
  exit 1
}

set old [string index $data $offset]
set new [format %c [expr {[scan $old %c] ^ 1}]]
set target [open $path wb]
puts -nonewline $target [string replace $data $offset $offset $new]
close $target
puts "changed byte $offset of $path from '$old' to '$new'"
