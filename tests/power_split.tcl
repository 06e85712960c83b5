package require json

proc fail {message} {
    puts stderr "power split: $message"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
    return $path
}

proc report_figures {folder} {
    set path [need_file [file join $folder report.json]]
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} report]} {
        fail "$path does not parse"
    }
    if {![dict exists $report figures]} {
        fail "$path holds no figures"
    }
    return [dict get $report figures]
}

# figure lookup for make
if {[lindex $argv 0] eq "--figure"} {
    lassign $argv - folder name
    set figures [report_figures $folder]
    if {![dict exists $figures $name]} {
        fail "$folder/report.json has no $name"
    }
    puts [dict get $figures $name]
    exit 0
}

if {[llength $argv] < 3} {
    fail "usage: power_split.tcl FOLDER table|top CELL=MW ..."
}
set folder [lindex $argv 0]
set kind [lindex $argv 1]
if {$kind ni {table top}} {
    fail "level kind must be table or top, not $kind"
}
set stated [dict create]
foreach pair [lrange $argv 2 end] {
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=([0-9.]+)$} $pair - name value] || ![string is double -strict $value]} {
        fail "stated figure $pair is not NAME=MW"
    }
    dict set stated $name $value
}

# clk at 960 MHz, the sign-off's period
set clock_hz 960e6

# report figures
set figures [report_figures $folder]
set figure_names {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw
    sequential_power_mw combinational_power_mw macro_power_mw workload_ns}
foreach name $figure_names {
    if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
        fail "report.json lacks the figure $name"
    }
}
set power_mw [dict get $figures power_mw]

# instance power
set path [need_file [file join $folder power instances.tsv]]
set channel [open $path]
set header [gets $channel]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$path has an unexpected header"
}
set line_number 1
while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "$path line $line_number has [llength $fields] fields"
    }
    lassign $fields inst cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
            fail "$path line $line_number holds $value"
        }
    }
    set power_cell($inst) $cell
    set power_leakage($inst) [expr {$leakage * 1e3}]
    set power_total($inst) [expr {$total * 1e3}]
}
close $channel
if {[array size power_total] == 0} {
    fail "$path lists no instance"
}

# The activity file is read for its assignments only, because it ends with commands of the timer.
set path [need_file [file join $folder activity activity.tcl]]
set channel [open $path]
while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line - key rate high]} {
        set activity([subst -nocommands -novariables $key]) [list $rate $high]
    }
}
close $channel
if {[array size activity] == 0} {
    fail "$path sets no activity"
}

proc toggles {pin} {
    if {[info exists ::activity($pin)]} {
        return [lindex $::activity($pin) 0]
    }
    return ""
}

proc duty {pin} {
    if {[info exists ::activity($pin)]} {
        return [lindex $::activity($pin) 1]
    }
    return ""
}

# netlist
set path [need_file [file join $folder layout final.v]]
set channel [open $path]
set text [read $channel]
close $channel
if {![regexp {\mendmodule\M} $text]} {
    fail "$path ends before endmodule"
}

proc net_name {token} {
    set token [string trim $token]
    if {[string index $token 0] eq "\\"} {
        set token [string range $token 1 end]
    }
    return $token
}

set assigns {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|wire|endmodule)\M} $statement]} {
        continue
    }
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement - direction msb lsb names]} {
        foreach name [split $names ,] {
            set name [net_name $name]
            if {$msb eq ""} {
                set port($name) $direction
            } else {
                for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                    set port($name\[$bit\]) $direction
                }
            }
        }
        continue
    }
    if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement - left right]} {
        lappend assigns [net_name $left] [net_name $right]
        continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement - cell inst body]} {
        fail "$path holds a statement that does not parse: [string range $statement 0 80]"
    }
    set inst [net_name $inst]
    set cell_of($inst) $cell
    set connections {}
    foreach {- pin connection} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)} $body] {
        set connection [string trim $connection]
        if {$connection eq ""} {
            continue
        }
        if {[string index $connection 0] eq "\{"} {
            set bits [split [string trim $connection "{}"] ,]
            set bit [llength $bits]
            foreach token $bits {
                incr bit -1
                lappend connections "$pin\[$bit\]" [net_name $token]
            }
        } else {
            lappend connections $pin [net_name $connection]
        }
    }
    set pins_of($inst) $connections
}

# assigns join nets; a constant drives its net
proc canonical {net} {
    while {[info exists ::alias($net)]} {
        set net $::alias($net)
    }
    return $net
}

proc constant {net} {
    return [regexp {^[0-9]+'[bhd]} $net]
}

foreach {left right} $assigns {
    if {[constant $right]} {
        set tied($left) 1
    } elseif {[canonical $left] ne [canonical $right]} {
        set alias([canonical $left]) [canonical $right]
    }
}

# roles: std cell outputs by pin name, macro and partition pins by what else drives their net
set standard_outputs {Y Q QN GCLK CON SN H L}
foreach {name direction} [array get port] {
    set net [canonical $name]
    if {$direction eq "input"} {
        lappend drivers($net) [list port $name]
    } else {
        set output_port($net) 1
    }
}
foreach {name -} [array get tied] {
    lappend drivers([canonical $name]) [list constant $name]
}

foreach inst [array names cell_of] {
    set standard [regexp {_ASAP7_75t_[A-Z]+$} $cell_of($inst)]
    set inputs($inst) {}
    set outputs($inst) {}
    set pin_names {}
    foreach {pin net} $pins_of($inst) {
        lappend pin_names $pin
        if {[constant $net]} {
            continue
        }
        set net [canonical $net]
        if {$standard && $pin in $standard_outputs} {
            lappend drivers($net) [list $inst $pin]
            lappend outputs($inst) $net
        } else {
            lappend loads($net) [list $inst $pin]
            lappend inputs($inst) $pin
        }
    }
    if {!$standard} {
        set role($inst) macro
    } elseif {"GCLK" in $pin_names || [string match ICG* $cell_of($inst)]} {
        set role($inst) gate
    } elseif {"CLK" in $pin_names} {
        set role($inst) register
    } else {
        set role($inst) logic
    }
}

foreach {net list} [array get drivers] {
    if {[llength $list] > 1} {
        fail "net $net has [llength $list] drivers: $list"
    }
}

# macro pins on nets that nothing else drives are its outputs
foreach {net list} [array get loads] {
    if {[info exists drivers($net)]} {
        continue
    }
    set kept {}
    foreach load $list {
        lassign $load inst pin
        if {$role($inst) eq "macro"} {
            lappend drivers($net) $load
            lappend outputs($inst) $net
        } else {
            lappend kept $load
        }
    }
    set loads($net) $kept
}

# registers whose outputs go nowhere (spares) are kept apart
proc loaded {inst} {
    foreach net $::outputs($inst) {
        if {[info exists ::output_port($net)] || ([info exists ::loads($net)] && [llength $::loads($net)])} {
            return 1
        }
    }
    return 0
}

foreach inst [array names role] {
    if {$role($inst) eq "register" && ![loaded $inst]} {
        set role($inst) idle
    }
}

# every netlist instance must have its power
foreach inst [array names cell_of] {
    if {![info exists power_total($inst)]} {
        lappend missing $inst
    }
}
if {[info exists missing]} {
    fail "instances.tsv lacks [llength $missing] instances of final.v, for example [lindex $missing 0]"
}

# hardened partitions carry no power of their own in instances.tsv
foreach inst [array names cell_of] {
    if {$role($inst) ne "macro"} {
        continue
    }
    set cell $cell_of($inst)
    if {![dict exists $stated $cell]} {
        fail "no stated figure for $cell ($inst)"
    }
    if {$power_total($inst) == 0.0} {
        set role($inst) partition
    }
}

# register groups
proc group_of {inst} {
    regsub {\$.*$} $inst {} name
    if {$::kind eq "top"} {
        regsub -all {\[[0-9]+\]} $name {} name
        return $name
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name - base bit]} {
        # merge_data is one packed vector of eight 60-bit registers
        if {$base eq "u_merge.merge_data"} {
            return "$base\[[expr {$bit / 60}]\]"
        }
        return $base
    }
    return $name
}

proc unit_of_group {group} {
    if {[regexp {^([^.]+)\.} $group - unit]} {
        return $unit
    }
    return $group
}

foreach inst [array names role] {
    if {$role($inst) eq "register"} {
        set group($inst) [group_of $inst]
    }
}

proc buffer {inst} {
    return [expr {$::role($inst) eq "logic" && [llength $::inputs($inst)] == 1 && [llength $::outputs($inst)] == 1}]
}

# clock network, from each port that reaches a register or gate clock pin through buffers and inverters
proc clock_walk {start commit} {
    set reached 0
    set stack [list [list $start ""]]
    while {[llength $stack]} {
        set stack [lassign $stack item]
        lassign $item net gate
        if {![info exists ::loads($net)]} {
            continue
        }
        foreach load $::loads($net) {
            lassign $load inst pin
            set kind $::role($inst)
            if {$kind eq "logic" && [buffer $inst]} {
                if {$commit} {
                    set ::role($inst) clock
                }
                lappend stack [list [lindex $::outputs($inst) 0] $gate]
            } elseif {$kind eq "clock"} {
                continue
            } elseif {$kind eq "gate" && $pin eq "CLK"} {
                set reached 1
                if {$commit} {
                    set ::gate_clock($inst) $start
                    set ::gated($inst) {}
                }
                lappend stack [list [lindex $::outputs($inst) 0] $inst]
            } elseif {$kind eq "idle" && $pin eq "CLK"} {
                set reached 1
            } elseif {$kind eq "register" && $pin eq "CLK"} {
                set reached 1
                if {$commit} {
                    set ::register_clock($inst) $start
                    if {$gate ne ""} {
                        lappend ::gated($gate) "g:$::group($inst)"
                    }
                }
            } elseif {$kind in {macro partition}} {
                if {$commit} {
                    lappend ::macro_clock($inst) [list $pin $gate $start]
                    if {$gate ne ""} {
                        lappend ::gated($gate) [expr {$kind eq "macro" ? "m:$inst" : "u:partitions"}]
                    }
                }
            } elseif {$commit} {
                lappend ::clock_odd "$inst/$pin"
            }
        }
    }
    return $reached
}

set clock_ports {}
foreach {name direction} [array get port] {
    if {$direction eq "input" && [clock_walk [canonical $name] 0]} {
        lappend clock_ports $name
    }
}
set clock_ports [lsort $clock_ports]
if {[llength $clock_ports] == 0} {
    fail "no input port reaches a clock pin"
}
foreach name $clock_ports {
    clock_walk [canonical $name] 1
}
foreach gate [array names gated] {
    set gated($gate) [lsort -unique $gated($gate)]
}

# endpoints that each logic cell's output cone reaches first
proc endpoints {inst pin} {
    switch $::role($inst) {
        register {
            if {$pin eq "CLK"} {
                return [list "u:clock tree"]
            }
            return [list "g:$::group($inst)"]
        }
        gate {
            if {$pin eq "CLK" || [llength $::gated($inst)] == 0} {
                return [list "u:clock gates"]
            }
            # the enable of a bank's gate is part of the bank's inputs
            return $::gated($inst)
        }
        macro {
            return [list "m:$inst"]
        }
        idle {
            return [list "u:cells without load"]
        }
        partition {
            return [list "u:partition inputs"]
        }
        clock {
            return [list "u:clock tree"]
        }
        default {
            return [reach $inst]
        }
    }
}

proc reach {inst} {
    if {[info exists ::reached($inst)]} {
        return $::reached($inst)
    }
    set ::reached($inst) {}
    set keys {}
    foreach net $::outputs($inst) {
        if {[info exists ::output_port($net)]} {
            lappend keys {u:output ports}
        }
        if {[info exists ::loads($net)]} {
            foreach load $::loads($net) {
                lappend keys {*}[endpoints {*}$load]
            }
        }
    }
    set ::reached($inst) [lsort -unique $keys]
    return $::reached($inst)
}

proc key_unit {key} {
    set name [string range $key 2 end]
    if {[string index $key 0] eq "g"} {
        return [unit_of_group $name]
    }
    return $name
}

# attribution: own cells to their unit, logic split evenly over the units and groups it reaches
proc credit {table name field value} {
    upvar #0 $table row
    if {![info exists row($name)]} {
        set row($name) {cells 0.0 flops 0 own 0.0 logic 0.0}
    }
    dict set row($name) $field [expr {[dict get $row($name) $field] + $value}]
}

array set unit {}
array set group_row {}
foreach inst [array names power_total] {
    set mw $power_total($inst)
    if {![info exists role($inst)]} {
        # fill, decap and tap cells are not in the netlist
        if {$mw != 0.0} {
            fail "$inst ($power_cell($inst)) has $mw mW and is not in final.v"
        }
        credit unit {fill, decap and tap} cells 1
        continue
    }
    switch $role($inst) {
        register {
            set name [unit_of_group $group($inst)]
            credit unit $name cells 1
            credit unit $name flops 1
            credit unit $name own $mw
            credit group_row $group($inst) flops 1
            credit group_row $group($inst) own $mw
        }
        idle {
            credit unit {cells without load} cells 1
            credit unit {cells without load} flops 1
            credit unit {cells without load} own $mw
        }
        clock {
            credit unit {clock tree} cells 1
            credit unit {clock tree} own $mw
        }
        gate {
            credit unit {clock gates} cells 1
            credit unit {clock gates} own $mw
        }
        macro {
            set mw [expr {$mw + [dict get $stated $cell_of($inst)]}]
            credit unit $inst cells 1
            credit unit $inst own $mw
        }
        partition {
            set mw [dict get $stated $cell_of($inst)]
            credit unit partitions cells 1
            credit unit partitions own $mw
        }
        logic {
            set keys [reach $inst]
            if {[llength $keys] == 0} {
                lappend unloaded "$inst ($cell_of($inst))"
                credit unit {cells without load} cells 1
                credit unit {cells without load} own $mw
                continue
            }
            set units [lsort -unique [lmap key $keys {key_unit $key}]]
            set share [expr {1.0 / [llength $units]}]
            foreach name $units {
                credit unit $name cells $share
                credit unit $name logic [expr {$mw * $share}]
            }
            set share [expr {1.0 / [llength $keys]}]
            foreach key $keys {
                if {[string index $key 0] eq "g"} {
                    credit group_row [string range $key 2 end] logic [expr {$mw * $share}]
                }
            }
        }
    }
}

foreach inst [array names role] {
    if {$role($inst) eq "register" && ![info exists register_clock($inst)]} {
        lappend unclocked $inst
    }
}

# plain reStructuredText tables
proc number {value digits} {
    return [format "%.${digits}f" $value]
}

proc table {caption header rows} {
    set columns [llength $header]
    for {set i 0} {$i < $columns} {incr i} {
        set width($i) [string length [lindex $header $i]]
        set right($i) [expr {$i > 0}]
        foreach row $rows {
            set cell [lindex $row $i]
            set width($i) [expr {max($width($i), [string length $cell])}]
            if {![string is double -strict $cell] && $cell ne "-"} {
                set right($i) 0
            }
        }
    }
    set border [join [lmap i [lsort -integer [array names width]] {string repeat = $width($i)}] "  "]
    puts ".. table:: $caption\n"
    puts "   $border"
    foreach row [linsert $rows 0 $header] position [linsert [lrepeat [llength $rows] body] 0 header] {
        set cells {}
        for {set i 0} {$i < $columns} {incr i} {
            set cell [lindex $row $i]
            if {$right($i) && $position eq "body"} {
                lappend cells [format "%*s" $width($i) $cell]
            } else {
                lappend cells [format "%-*s" $width($i) $cell]
            }
        }
        puts "   [string trimright [join $cells {  }]]"
        if {$position eq "header"} {
            puts "   $border"
        }
    }
    puts "   $border\n"
}

set name [file tail [file normalize $folder]]

# figures
set rows {}
foreach key [list {*}$figure_names pad_power_mw workload_energy_nj] {
    if {[dict exists $figures $key]} {
        lappend rows [list $key [number [dict get $figures $key] 3]]
    }
}
table "Figures of $name" {figure value} $rows

# units
set total 0.0
set rows {}
foreach name_unit [array names unit] {
    set row $unit($name_unit)
    set mw [expr {[dict get $row own] + [dict get $row logic]}]
    set total [expr {$total + $mw}]
    lappend order [list $name_unit $mw]
}
foreach item [lsort -real -decreasing -index 1 $order] {
    lassign $item name_unit mw
    set row $unit($name_unit)
    set label $name_unit
    if {$name_unit eq "partitions"} {
        set count [expr {int([dict get $row cells])}]
        set cells [lsort -unique [lmap inst [array names role] {expr {$role($inst) eq "partition" ? $cell_of($inst) : [continue]}}]]
        set label "partitions ($count x [join [lmap cell $cells {number [dict get $stated $cell] 3}] /] mW)"
    }
    lappend rows [list $label [number [dict get $row cells] 1] [dict get $row flops] \
        [number [dict get $row own] 3] [number [dict get $row logic] 3] [number $mw 3] \
        [number [expr {100.0 * $mw / $power_mw}] 1]]
}
lappend rows [list total [number [array size power_total] 1] - - - [number $total 3] [number [expr {100.0 * $total / $power_mw}] 1]]
table "Power of $name by unit (mW); logic is split evenly over the units its output cone reaches first" \
    {unit cells flops own logic power share%} $rows

# macros
set rows {}
foreach inst [lsort -dictionary [array names role]] {
    if {$role($inst) ne "macro"} {
        continue
    }
    set liberty $power_total($inst)
    set rate 0.0
    set clocks {}
    set enables {}
    foreach item [lsort -index 0 [expr {[info exists macro_clock($inst)] ? $macro_clock($inst) : {}}]] {
        lassign $item pin gate
        set value [toggles $inst.$pin]
        if {$value eq ""} {
            lappend clocks "$pin -"
            continue
        }
        set rate [expr {$rate + $value / 2.0}]
        lappend clocks "$pin [number [expr {$value / 2.0 / $clock_hz}] 3]"
        if {$gate ne "" && [duty $gate.ENA] ne ""} {
            lappend enables "$pin [number [duty $gate.ENA] 3]"
        }
    }
    set dynamic [expr {$liberty - $power_leakage($inst)}]
    set energy -
    if {$rate > 0} {
        set energy [number [expr {$dynamic * 1e-3 / $rate * 1e12}] 3]
    }
    if {[llength $clocks] == 0} {
        set clocks {{none -}}
    }
    lappend rows [list $inst $cell_of($inst) [number [dict get $stated $cell_of($inst)] 3] [number $liberty 3] \
        [join $clocks ", "] [expr {[llength $enables] ? [join $enables ", "] : "-"}] $energy]
}
if {[llength $rows]} {
    table "Macros of $name: stated figure and Liberty power (mW), rising clock edges per clk cycle at each clock pin, gate enable duty, and Liberty energy per edge without leakage (pJ)" \
        {macro cell stated liberty edges/cycle enable energy} $rows
}

# register groups
set rows {}
foreach name_group [lsort -dictionary [array names group_row]] {
    set row $group_row($name_group)
    set flops [dict get $row flops]
    if {$flops == 0} {
        continue
    }
    set sum 0.0
    set counted 0
    set clock_names {}
    foreach inst [array names group] {
        if {$group($inst) ne $name_group} {
            continue
        }
        if {[info exists register_clock($inst)]} {
            lappend clock_names $register_clock($inst)
        }
        foreach pin {Q QN} {
            set value [toggles $inst.$pin]
            if {$value ne ""} {
                set sum [expr {$sum + $value}]
                incr counted
                break
            }
        }
    }
    set rate -
    if {$counted} {
        set rate [number [expr {$sum / $counted / $clock_hz}] 4]
    }
    set clock_names [lsort -unique $clock_names]
    lappend rows [list $name_group $flops [number [dict get $row own] 3] [number [dict get $row logic] 3] $rate \
        [expr {[llength $clock_names] ? [join $clock_names /] : "-"}]]
}
table "Register groups of $name: flop power and input logic (mW; logic is split evenly over the groups, macros and ports it reaches first), and output toggles per flop per clk cycle" \
    {group flops flops_mw logic_mw toggles clock} $rows

# notes and checks
set clock_cells 0
foreach inst [array names role] {
    if {$role($inst) eq "clock"} {
        incr clock_cells
    }
}
puts "Clock ports: [join $clock_ports {, }]; $clock_cells buffers and inverters on the clock network."
puts "Logic that reaches the enable of a clock gate counts toward the macros and registers that the gate clocks."
if {[info exists clock_odd]} {
    puts "Clock nets also reach [llength $clock_odd] pins other than clock pins, for example [lindex $clock_odd 0]."
}
if {[info exists unclocked]} {
    puts "[llength $unclocked] registers take no clock from a port, for example [lindex $unclocked 0]."
}
set idle_count [llength [lmap inst [array names role] {expr {$role($inst) eq "idle" ? $inst : [continue]}}]]
if {$idle_count} {
    puts "$idle_count registers drive no load and are still clocked (spare flops)."
}
if {[info exists unloaded]} {
    puts "[llength $unloaded] logic cells drive no load, for example [join [lrange [lsort $unloaded] 0 2] {, }]."
}

set macro_mw 0.0
set partition_mw 0.0
set partition_count 0
foreach inst [array names role] {
    if {$role($inst) eq "macro"} {
        set macro_mw [expr {$macro_mw + $power_total($inst) + [dict get $stated $cell_of($inst)]}]
    } elseif {$role($inst) eq "partition"} {
        set partition_mw [expr {$partition_mw + [dict get $stated $cell_of($inst)]}]
        incr partition_count
    }
}
set macro_report [dict get $figures macro_power_mw]
puts "The macros' Liberty power and stated figures give [number [expr {$macro_mw + $partition_mw}] 4] mW, and macro_power_mw is [number $macro_report 4] mW."
if {$partition_count} {
    set counted [expr {($macro_report - $macro_mw) / $partition_count}]
    puts "The report counts each of the $partition_count partitions at [number $counted 4] mW."
}

if {abs($total - $power_mw) > 0.01} {
    fail "the units sum to [number $total 4] mW, and power_mw is [number $power_mw 4] mW"
}
puts "The units sum to [number $total 4] mW against power_mw [number $power_mw 4] mW."
