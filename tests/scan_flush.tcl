# Chain lengths that a scan flush must see, counted from the netlist's flops and their clocks and
# never from the scan wiring, so that a broken or shortened chain shows in the flush.

lassign $argv level netlist partition_netlist

proc fail {message} {
  puts stderr "scan flush: $message"
  exit 1
}

# instances and drivers of one netlist
proc read_netlist {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set cells {}
  set drivers {}
  set sources {}
  foreach statement [split $text ";"] {
    set statement [string trim [string map {"\n" " "} $statement]]
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
      dict set drivers $target [list assign $source]
      dict incr sources $target
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master name body]} continue
    if {$master in {module input output wire inout}} continue
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      dict set pins $pin $net
    }
    dict set cells $name [list $master $pins]
    foreach output {Y GCLK QN Q L H CON SN} {
      if {[dict exists $pins $output]} {
        dict set drivers [dict get $pins $output] [list $name [dict get $pins $output]]
        dict incr sources [dict get $pins $output]
      }
    }
  }
  return [list $cells $drivers $sources]
}

# input port behind a clock pin, through buffers, inverters and clock gates, and whether a gate was passed
proc clock_port {cells drivers ports net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net in $ports} {
      return [list $net $gated]
    }
    if {![dict exists $drivers $net]} {
      return ""
    }
    lassign [dict get $drivers $net] driver
    if {$driver eq "assign"} {
      set net [lindex [dict get $drivers $net] 1]
      continue
    }
    lassign [dict get $cells $driver] master pins
    if {[string match ICG* $master]} {
      set net [dict get $pins CLK]
      set gated 1
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [dict get $pins A]
    } else {
      return ""
    }
  }
  return ""
}

# a pin on a constant, or on a net whose one driver is a tie cell
proc tied {cells drivers sources ports pins pin} {
  if {![dict exists $pins $pin]} {
    return 0
  }
  set net [dict get $pins $pin]
  if {[regexp {^1'[bh][01]$} $net]} {
    return 1
  }
  if {$net in $ports || ![dict exists $sources $net] || [dict get $sources $net] != 1} {
    return 0
  }
  lassign [dict get $drivers $net] driver source
  if {$driver eq "assign"} {
    return [regexp {^1'[bh][01]$} $source]
  }
  return [regexp {^TIE(HI|LO)} [lindex [dict get $cells $driver] 0]]
}

# scan flops by clock port, and the spare flops left out
# Any other sequential cell stands on no chain, which a flush can't cover. A spare flop is kept off the
# chains on purpose, and only a scan flop named spare_ with D, SI and SE all tied counts as one.
proc scan_flops {path} {
  lassign [read_netlist $path] cells drivers sources
  set file [open $path]
  set ports {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)\s*;} $line -> port]} {
      lappend ports $port
    }
  }
  close $file
  set counts {}
  set gated_counts {}
  set macros {}
  set spares 0
  dict for {name cell} $cells {
    lassign $cell master pins
    set spare [expr {[string match SDFH* $master] && [regexp {^\\?spare_} $name]}]
    foreach pin {D SI SE} {
      set spare [expr {$spare && [tied $cells $drivers $sources $ports $pins $pin]}]
    }
    if {$spare} {
      incr spares
      continue
    }
    if {[string match SDFH* $master]} {
      set clock [clock_port $cells $drivers $ports [dict get $pins CLK]]
      if {$clock eq ""} {
        fail "scan flop $name is clocked from no input port"
      }
      lassign $clock port gated
      dict incr counts $port
      dict incr gated_counts $port $gated
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC|SDF)} $master]} {
      fail "$master $name is on no scan chain"
    } elseif {![string match *_ASAP7_75t_* $master]} {
      dict lappend macros $master $name
    }
  }
  return [list $counts $macros $spares $gated_counts]
}

proc gated_count {gated_counts port} {
  expr {[dict exists $gated_counts $port] ? [dict get $gated_counts $port] : 0}
}

switch $level {
  table {
    lassign [scan_flops $netlist] counts - spares gated_counts
    if {[dict keys $counts] ne "clk"} {
      fail "partition flops are clocked from [dict keys $counts]"
    }
    set lengths [list [dict get $counts clk]]
    set gated [list [gated_count $gated_counts clk]]
  }
  top {
    if {$partition_netlist eq ""} {
      fail "the top needs the partition's netlist"
    }
    lassign [scan_flops $partition_netlist] table_counts - table_spares table_gated
    lassign [scan_flops $netlist] counts macros spares gated_counts
    set spares [expr {$spares + 6 * $table_spares}]
    if {![dict exists $macros bpu_table] || [llength [dict get $macros bpu_table]] != 6} {
      fail "the top holds [expr {[dict exists $macros bpu_table] ? [llength [dict get $macros bpu_table]] : 0}] partitions, not 6"
    }
    foreach port [dict keys $counts] {
      if {$port ni {clk axi_clk}} {
        fail "top flops are clocked from $port"
      }
    }
    set lengths {}
    set gated {}
    for {set chain 0} {$chain < 6} {incr chain} {
      lappend lengths [dict get $table_counts clk]
      lappend gated [gated_count $table_gated clk]
    }
    lappend lengths [dict get $counts clk] [dict get $counts axi_clk]
    lappend gated [gated_count $gated_counts clk] [gated_count $gated_counts axi_clk]
  }
  default {
    fail "level must be table or top, not '$level'"
  }
}

set plusargs [list +chains=[llength $lengths] +spares=$spares]
set chain 0
foreach length $lengths count $gated {
  lappend plusargs +length$chain=$length
  if {$count > 0} {
    lappend plusargs +gated$chain=$count
  }
  incr chain
}
puts [join $plusargs " "]
