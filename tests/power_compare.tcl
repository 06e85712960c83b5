package require json

proc fail {message} {
    puts stderr "power compare: $message"
    exit 1
}

# usage: power_compare.tcl figures RUNS_DIR REVISION ...
#        power_compare.tcl units NAME SPLIT_FILE NAME SPLIT_FILE
lassign $argv mode
if {$mode ni {figures units}} {
    fail "the first argument must be figures or units, not '$mode'"
}

proc power_mw {folder} {
    set path [file join $folder report.json]
    if {![file isfile $path]} {
        return ""
    }
    set channel [open $path]
    set report [json::json2dict [read $channel]]
    close $channel
    if {![dict exists $report figures power_mw]} {
        return ""
    }
    return [dict get $report figures power_mw]
}

proc cell {value {format %.3f}} {
    if {$value eq ""} {
        return "-"
    }
    return [format $format $value]
}

proc print_table {header rows} {
    set widths {}
    foreach column [lindex [list $header {*}$rows] 0] {
        lappend widths 0
    }
    foreach row [list $header {*}$rows] {
        set index 0
        foreach value $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    puts "   $rule"
    foreach row [list $header {*}$rows] {
        set cells [list [format %-[lindex $widths 0]s [lindex $row 0]]]
        foreach value [lrange $row 1 end] width [lrange $widths 1 end] {
            lappend cells [format %${width}s $value]
        }
        puts [string trimright "   [join $cells {  }]"]
        if {$row eq $header} {
            puts "   $rule"
        }
    }
    puts "   $rule"
}

# every table, the sum, six times table 0, the top and the hub's part side by side
if {$mode eq "figures"} {
    set runs [lindex $argv 1]
    set revisions [lrange $argv 2 end]
    if {[llength $revisions] == 0} {
        fail "no revision named"
    }
    set missing {}
    set rows {}
    foreach table {0 1 2 3 4 5} {
        set row [list "Table $table"]
        foreach revision $revisions {
            set figure [power_mw [file join $runs power.table${table}_$revision]]
            if {$figure eq ""} {
                lappend missing power.table${table}_$revision
            }
            dict set tables $revision $table $figure
            lappend row [cell $figure]
        }
        lappend rows $row
    }
    set sums [list "Sum of the six"]
    set six [list "Six times table 0"]
    set tops [list "Top"]
    set hubs [list "Hub (top less six times table 0)"]
    foreach revision $revisions {
        set figures [dict values [dict get $tables $revision]]
        set complete [expr {[lsearch -exact $figures ""] < 0}]
        lappend sums [cell [expr {$complete ? [tcl::mathop::+ {*}$figures] : ""}]]
        set table0 [dict get $tables $revision 0]
        lappend six [cell [expr {$table0 ne "" ? 6 * $table0 : ""}]]
        set top [power_mw [file join $runs power.top_$revision]]
        if {$top eq ""} {
            lappend missing power.top_$revision
        }
        lappend tops [cell $top]
        lappend hubs [cell [expr {$top ne "" && $table0 ne "" ? $top - 6 * $table0 : ""}]]
    }
    lappend rows $sums $six $tops $hubs
    puts ".. table:: Power on the basis (mW)\n"
    print_table [list Figure {*}[lmap revision $revisions { string toupper $revision }]] $rows
    if {[llength $missing]} {
        fail "no power figure in [join $missing {, }] under $runs"
    }
    exit 0
}

# units of two splits side by side, the partitions' row named without its figure
proc units {path} {
    if {![file isfile $path]} {
        fail "no split $path"
    }
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set units {}
    set inside 0
    set rules 0
    foreach line $lines {
        if {[string match ".. table:: Power of * by unit*" $line]} {
            set inside 1
            continue
        }
        if {!$inside} continue
        if {[regexp {^\s+=+} $line]} {
            incr rules
            if {$rules == 3} break
            continue
        }
        if {$rules != 2} continue
        if {![regexp {^\s+(.+?)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name cells flops own logic power share]} {
            fail "unparsed unit line in $path: $line"
        }
        regsub {^partitions \(.*\)$} $name partitions name
        dict set units $name $power
    }
    if {[dict size $units] == 0} {
        fail "no unit table in $path"
    }
    return $units
}

lassign $argv - first_name first_path second_name second_path
set first [units $first_path]
set second [units $second_path]
set names [dict keys $first]
foreach name [dict keys $second] {
    if {$name ni $names} {
        lappend names $name
    }
}
set rows {}
foreach name $names {
    set a [expr {[dict exists $first $name] ? [dict get $first $name] : ""}]
    set b [expr {[dict exists $second $name] ? [dict get $second $name] : ""}]
    set change [cell [expr {$a ne "" && $b ne "" ? $b - $a : ""}] %+.3f]
    lappend rows [list $name [cell $a] [cell $b] $change]
}
puts ".. table:: Power by unit, $first_name and $second_name (mW)\n"
print_table [list unit $first_name $second_name change] $rows
