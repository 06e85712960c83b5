# port slack of one view against another, such as a timing model against its layout
# usage: tclsh tests/compare_ports.tcl [-one_sided] REFERENCE CANDIDATE TOLERANCE_PS [PORT_PATTERN REASON]...
# With -one_sided only a candidate slack above the reference's counts against the tolerance. A listed port
# is not judged, or judged one-sided where its pattern starts with '+'.
set one_sided [expr {[lindex $argv 0] eq "-one_sided"}]
lassign [lrange $argv $one_sided end] reference_file candidate_file tolerance
set excluded [lrange $argv [expr {$one_sided + 3}] end]

proc read_slack {file_name} {
  set slack {}
  set source [open $file_name]
  foreach line [split [read $source] \n] {
    if {$line eq ""} {
      continue
    }
    if {[catch {lassign $line port setup hold}] || [llength $line] != 3} {
      puts "FAIL unreadable line in $file_name: $line"
      exit 1
    }
    foreach value [list $setup $hold] {
      if {$value ne "INF" && ![string is double -strict $value]} {
        puts "FAIL unreadable slack in $file_name: $line"
        exit 1
      }
    }
    dict set slack $port [list $setup $hold]
  }
  close $source
  if {![dict size $slack]} {
    puts "FAIL no ports in $file_name"
    exit 1
  }
  return $slack
}

set reference [read_slack $reference_file]
set candidate [read_slack $candidate_file]
set misses 0
set compared 0
set untimed 0
set candidate_only {}
set worst [dict create setup {0 ""} hold {0 ""}]

foreach port [lsort -dictionary [lsort -unique [concat [dict keys $reference] [dict keys $candidate]]]] {
  if {![dict exists $reference $port] || ![dict exists $candidate $port]} {
    puts "FAIL $port is in only one of the two views"
    incr misses
    continue
  }
  set reason ""
  set port_one_sided 0
  foreach {pattern text} $excluded {
    if {[string index $pattern 0] eq "+"} {
      if {[string match [string range $pattern 1 end] $port]} {
        set port_one_sided 1
        puts "one-sided $port: $text"
      }
    } elseif {[string match $pattern $port]} {
      set reason $text
    }
  }
  foreach check {setup hold} reference_slack [dict get $reference $port] candidate_slack [dict get $candidate $port] {
    if {$reason ne ""} {
      puts "not judged $port $check: reference $reference_slack, candidate $candidate_slack ps ($reason)"
      continue
    }
    if {$reference_slack eq "INF" && $candidate_slack eq "INF"} {
      incr untimed
      continue
    }
    if {$reference_slack eq "INF"} {
      lappend candidate_only "$port $check"
      continue
    }
    if {$candidate_slack eq "INF"} {
      puts "FAIL $port $check: the candidate has no check where the reference has $reference_slack ps"
      incr misses
      continue
    }
    incr compared
    set difference [expr {$candidate_slack - $reference_slack}]
    if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
      dict set worst $check [list $difference $port]
    }
    if {(($one_sided || $port_one_sided) ? $difference : abs($difference)) > $tolerance} {
      puts [format "FAIL %s %s: reference %.1f, candidate %.1f ps, %+.1f ps" $port $check $reference_slack $candidate_slack $difference]
      incr misses
    }
  }
}

puts "$compared checks compared, $untimed untimed in both, [llength $candidate_only] timed in the candidate only"
if {[llength $candidate_only]} {
  puts "timed in the candidate only: [join $candidate_only {, }]"
}
foreach check {setup hold} {
  lassign [dict get $worst $check] difference port
  puts [format "largest %s difference %+.1f ps (candidate less reference) at %s" $check $difference $port]
}
set bound [expr {$one_sided ? "$tolerance ps above the reference" : "$tolerance ps"}]
if {$misses} {
  puts "PORT SLACK FAIL: $misses beyond $bound"
  exit 1
}
puts "PORT SLACK PASS within $bound"
