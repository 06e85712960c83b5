proc fail {message} {
    puts stderr "power duty: $message"
    exit 1
}

if {[llength $argv] != 2} {
    fail "usage: power_duty.tcl TRACE.vcd TO_NS"
}
lassign $argv path to_ns
if {![file isfile $path]} {
    fail "$path is missing"
}

# signal access, by path below the testbench's dut
proc value {name} {
    if {![info exists ::id_of($name)]} {
        fail "the trace holds no $name"
    }
    return $::value($::id_of($name))
}

proc any {name} {
    return [expr {[string first 1 [value $name]] >= 0}]
}

proc bit {name index} {
    return [expr {[string index [value $name] end-$index] eq "1"}]
}

proc slice {name low high} {
    return [string range [value $name] end-$high end-$low]
}

proc equal {name number} {
    set text [value $name]
    return [expr {"0b$text" == $number}]
}

proc not_reset {scope} {
    return [any $scope.reset_n]
}

# a group has its clock, an enable script that gives a flag for each register or one for all, named parts
# of the enable, and the registers it writes
set groups {}
proc group {name clock enable {parts {}} {registers {}}} {
    lappend ::groups [list $name $clock $enable $parts $registers]
}

proc every {} {
    return 1
}

# partition 0
set t u_table0
foreach name {lookup_valid_q op_valid_q clear_q inject_q inject_armed uq_credit reset_n_q} {
    group $t.$name clk every {} [list $t.$name]
}
group $t.lookup_set_q clk {any u_table0.lk_valid} {} [list $t.lookup_set_q]
group $t.lookup_tag_q clk {any u_table0.lk_valid} {} [list $t.lookup_tag_q]
group $t.op_q clk {any u_table0.uq_valid} {} [list $t.op_q]

set q $t.u_queue
group "$q push" clk {any u_table0.u_queue.push}
group "$q pop" clk {any u_table0.u_queue.pop}
set pop {[any u_table0.u_queue.pop]}
for {set i 0} {$i < 40} {incr i} {
    set load [string map [list @I $i @N [expr {$i + 1}]] \
        {([any u_table0.u_queue.push] && [bit u_table0.u_queue.tail [expr {[any u_table0.u_queue.pop] ? @N : @I}]])}]
    if {$i < 39} {
        group $q.entry\[$i\] clk "expr {$load || $pop}" [list load "expr {$load}" shift "expr {!$load && $pop}"] [list $q.entry\[$i\]]
    } else {
        group $q.entry\[$i\] clk "expr {$load}" {} [list $q.entry\[$i\]]
    }
}
group $q.tail clk every {} [list $q.tail]
group $q.near_full clk every {} [list $q.near_full]

set m $t.u_merge
for {set i 0} {$i < 8} {incr i} {
    set take "\[bit u_table0.take $i\]"
    set filled "(\[any u_table0.u_merge.fill_valid\] && \[bit u_table0.u_merge.fill_select $i\])"
    set hit "\[bit u_table0.merge_hit $i\]"
    set write "\[bit u_table0.write_select $i\]"
    group $m.merge_data\[$i\] clk "expr {$filled || $hit}" \
        [list take "expr {$take}" filled "expr {$filled}" merge_hit "expr {$hit}"] [list [list $m.merge_data [expr {60 * $i}] [expr {60 * $i + 59}]]]
    group $m.merge_set/bank\[$i\] clk "expr {$take}" {} \
        [list [list $m.merge_set [expr {9 * $i}] [expr {9 * $i + 8}]] [list $m.merge_bank [expr {2 * $i}] [expr {2 * $i + 1}]]]
    group $m.merge_valid\[$i\] clk "expr {\[any u_table0.reset\] || \[any u_table0.clear_q\] || $take}" {} [list [list $m.merge_valid $i $i]]
    group $m.merge_dirty/pending\[$i\] clk "expr {\[any u_table0.reset\] || \[any u_table0.clear_q\] || $take || $filled || $hit || $write}" \
        [list write_select "expr {$write}"] [list [list $m.merge_dirty $i $i] [list $m.merge_pending $i $i]]
}
group $m.fill_select/bank/op clk {any u_table0.take} {} [list $m.fill_select $m.fill_bank $m.fill_op]
group $m.fill_valid clk every {} [list $m.fill_valid]
group $m.read_perr clk every {} [list $m.read_perr]

set l $t.u_lookup
foreach name {read_q displaced_q bypass_q bypass_entry_q res_hit res_ctr res_way res_perr res_displaced} {
    group $l.$name clk every {} [list $l.$name]
}
group $l.pair_q/victim_default_q/tag_q clk {any u_table0.u_lookup.lookup_valid} {} [list $l.pair_q $l.victim_default_q $l.tag_q]

set c $t.u_clear
set request {[any u_table0.u_clear.clear_request]}
set leave {([any u_table0.u_clear.dropping] && ![any u_table0.u_clear.queue_busy])}
set writing {(![any u_table0.u_clear.dropping] && [any u_table0.u_clear.writing])}
set last {[string first 0 [value u_table0.u_clear.row]] < 0}
group $c.dropping clk "expr {\[any u_table0.reset\] || $request || $leave}" {} [list $c.dropping]
group $c.writing clk "expr {\[any u_table0.reset\] || $request || $leave || ($writing && $last)}" {} [list $c.writing]
group $c.ready clk "expr {\[any u_table0.reset\] || $request || ($writing && $last)}" {} [list $c.ready]
group $c.row clk "expr {\[any u_table0.reset\] || $request || $writing}" {} [list $c.row]

for {set b 0} {$b < 4} {incr b} {
    group "$t bank $b clock gate" clk "bit u_table0.bank_enable $b"
}

# prediction pipeline
set p u_predict
group $p.s0_valid_q clk every {} [list $p.s0_valid_q]
group $p.s0_addr/id/wrap/mask_q clk {expr {![not_reset u_predict] || ([any u_predict.req_valid] && [any u_predict.req_ready])}} {} \
    [list $p.s0_addr_q $p.s0_id_q $p.s0_wrap_q $p.s0_mask_q]
foreach name {lk_valid_q lk_set_q lk_way_q lk_tag_q valid_q block_q s5_valid_q s5_id_q s5_wrap_q s5_mask_q s5_dir_q
        s5_provider_q s5_prefix_hot_q s5_way_q s5_displaced_q s5_folds_q pred_valid_q pred_id_q pred_wrap_q pred_dir_q
        pred_taken_q pred_slot_q pred_count_q pred_provider_q} {
    group $p.$name clk every {} [list $p.$name]
}

# checkpoints
set k u_ckpt
proc checkpoint_writes {with_reset} {
    set reset [expr {$with_reset && ![not_reset u_ckpt]}]
    set write [any u_ckpt.block_write]
    set id [expr {"0b[value u_ckpt.block_id]" + 0}]
    set flags {}
    for {set i 0} {$i < 64} {incr i} {
        lappend flags [expr {$reset || ($write && $i == $id)}]
    }
    return $flags
}

group $k.valid_q clk {checkpoint_writes 1} {} [list $k.valid_q]
group $k.displaced_q clk {checkpoint_writes 0} {} [list $k.displaced_q]
foreach name {read_valid_q read_id_q ghr_q folds_q way_q dir_q displaced_saved_q} {
    group $k.$name clk every {} [list $k.$name]
}
group "$k write clock gate" clk {any u_ckpt.write} [list "block write" {any u_ckpt.block_write} "clear write" {any u_ckpt.clear_write}]
group "$k read clock gate" clk {any u_ckpt.read} [list "redirect read" {any u_ckpt.redirect_read} "update read" {any u_ckpt.update_read}]

# retire-side updates
set u u_update
group $u.u0_valid_q clk every {} [list $u.u0_valid_q]
group $u.u0_id/wrap/q clk {expr {![not_reset u_update] || [any u_update.accept]}} {} [list $u.u0_id_q $u.u0_wrap_q $u.u0_q]
foreach name {u1_valid_q u1_wrap_q u1_q u2_valid_q u2_pass_q u2_q u3_valid_q dropped_q uq_valid_q uq_set_q uq_way_q
        uq_tag_q uq_train_q uq_dir_q uq_alloc_q uq_alloc_slot_q} {
    group $u.$name clk every {} [list $u.$name]
}

# event counters and parity logs
set e u_events
foreach name {command_q displaced_q lookup_perr_q update_perr_q counter_q sent_q sent_late_q inject_q} {
    group $e.$name clk every {} [list $e.$name]
}
proc error_log_writes {name} {
    set reset [expr {![not_reset u_events]}]
    set flags {}
    for {set j 0} {$j < 6} {incr j} {
        set count [slice u_events.${name}_errors_q [expr {16 * $j}] [expr {16 * $j + 15}]]
        lappend flags [expr {$reset || ([bit u_events.${name}_perr_q $j] && [string first 0 $count] >= 0)}]
    }
    return $flags
}

foreach name {lookup update} {
    group $e.${name}_errors_q clk [list error_log_writes $name] {} [list $e.${name}_errors_q]
}

# history
set h u_history
foreach name {ghr_q snap_q} {
    group $h.$name clk every {} [list $h.$name]
}
group $h.g_fold.fold_q clk every
group $h.snapshot_q clk {expr {![any u_history.axi_reset_n] || [any u_history.snap_q]}} {} [list $h.snapshot_q]

# credits, redirects and the post-reset clear
foreach name {uq_credit_q credit_q ready_q} {
    group u_credit.$name clk every {} [list u_credit.$name]
}
foreach name {valid_q id_q wrap_q slot_q dir_q read_q read_wrap_q read_slot_q read_dir_q check_q pass_q restore_dir_q shift_q} {
    group u_redirect.$name clk every {} [list u_redirect.$name]
}
group u_clear.init_q clk every {} [list u_clear.init_q]
group u_clear.init_id_q clk {expr {![not_reset u_clear] || [any u_clear.init_q]}} {} [list u_clear.init_id_q]
foreach name {state_q res_ready_q uq_clear_q req_ready_q} {
    group u_clear.$name clk every {} [list u_clear.$name]
}

# AXI4-Lite registers, on axi_clk
set a u_axi
set write {([any u_axi.write])}
set reset {(![not_reset u_axi])}
foreach name {write_ready_q read_ready_q command_q} {
    group $a.$name axi_clk every {} [list $a.$name]
}
group $a.bvalid_q axi_clk "expr {$reset || $write || \[any u_axi.axi_bready\]}" {} [list $a.bvalid_q]
group $a.bresp_q axi_clk "expr {$reset || $write}" {} [list $a.bresp_q]
group $a.pred/train_enable/table_disable_q axi_clk "expr {$reset || ($write && \[equal u_axi.axi_awaddr 0\])}" {} \
    [list $a.pred_enable_q $a.train_enable_q $a.table_disable_q]
group $a.pinj_armed_q axi_clk "expr {$reset || ($write && \[equal u_axi.axi_awaddr 8\]) || \[any u_axi.pinj_sent\]}" {} [list $a.pinj_armed_q]
group $a.pinj_table_q axi_clk "expr {$reset || ($write && \[equal u_axi.axi_awaddr 8\])}" {} [list $a.pinj_table_q]
group $a.command_select_q axi_clk "expr {$reset || $write}" {} [list $a.command_select_q]
group $a.rvalid_q axi_clk "expr {$reset || \[any u_axi.read\] || \[any u_axi.axi_rready\]}" {} [list $a.rvalid_q]
group $a.rdata_q/rresp_q axi_clk "expr {$reset || \[any u_axi.read\]}" {} [list $a.rdata_q $a.rresp_q]

# trace header
set channel [open $path]
fconfigure $channel -buffersize 1048576
set scope {}
set timescale ""
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[string match {$enddefinitions*} $line]} {
        break
    }
    if {[regexp {^\$timescale\s*(\S*)} $line - unit]} {
        if {$unit eq ""} {
            gets $channel unit
        }
        set timescale [string trim $unit]
    } elseif {[regexp {^\$scope\s+\S+\s+(\S+)} $line - name]} {
        lappend scope $name
    } elseif {[string match {$upscope*} $line]} {
        set scope [lrange $scope 0 end-1]
    } elseif {[regexp {^\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)} $line - bits id name]} {
        set full [join [lrange [concat $scope [list $name]] 2 end] .]
        set id_of($full) $id
        set width($id) $bits
        set value($id) [string repeat 0 $bits]
    }
}
switch $timescale {
    1ps {
        set to_time [expr {$to_ns * 1000}]
    }
    1ns {
        set to_time $to_ns
    }
    default {
        fail "$path has the timescale '$timescale'"
    }
}

# compile each group's scripts, and find its registers
set index 0
foreach item $groups {
    lassign $item name clock enable parts registers
    proc enable$index {} $enable
    set part_names($index) {}
    foreach {label script} $parts {
        proc part$index.[llength $part_names($index)] {} $script
        lappend part_names($index) $label
    }
    set watched($index) {}
    foreach register $registers {
        lassign $register signal low high
        if {![info exists id_of($signal)]} {
            fail "the trace holds no $signal"
        }
        lappend watched($index) [list $id_of($signal) $low $high]
    }
    set group_clock($index) $clock
    set sampled($index) 0
    set any_count($index) 0
    set mean_sum($index) 0.0
    set changed($index) 0
    for {set i 0} {$i < [llength $part_names($index)]} {incr i} {
        set part_count($index.$i) 0
    }
    incr index
}

proc watched_value {index} {
    set text {}
    foreach item $::watched($index) {
        lassign $item id low high
        if {$low eq ""} {
            append text $::value($id) :
        } else {
            append text [string range $::value($id) end-$high end-$low] :
        }
    }
    return $text
}

foreach clock {clk axi_clk} {
    if {![info exists id_of($clock)]} {
        fail "the trace holds no $clock"
    }
    set edges($clock) 0
}

# value changes; a rising clock samples the values left by earlier times
set time 0
set changes {}
proc settle {} {
    global changes value time to_time
    set rising {}
    foreach clock {clk axi_clk} {
        set id $::id_of($clock)
        if {$value($id) eq "0" && [dict exists $changes $id] && [dict get $changes $id] eq "1"} {
            lappend rising $clock
        }
    }
    set before {}
    if {[llength $rising] && $time <= $to_time} {
        foreach clock $rising {
            incr ::edges($clock)
        }
        for {set index 0} {$index < [llength $::groups]} {incr index} {
            if {$::group_clock($index) ni $rising} {
                continue
            }
            incr ::sampled($index)
            set flags [enable$index]
            set hits 0
            foreach flag $flags {
                incr hits $flag
            }
            if {$hits} {
                incr ::any_count($index)
            }
            set ::mean_sum($index) [expr {$::mean_sum($index) + double($hits) / [llength $flags]}]
            for {set i 0} {$i < [llength $::part_names($index)]} {incr i} {
                if {[part$index.$i]} {
                    incr ::part_count($index.$i)
                }
            }
            if {[llength $::watched($index)]} {
                dict set before $index [watched_value $index]
            }
        }
    }
    dict for {id text} $changes {
        set value($id) $text
    }
    dict for {index text} $before {
        if {[watched_value $index] ne $text} {
            incr ::changed($index)
        }
    }
    set changes {}
}

while {[gets $channel line] >= 0} {
    switch -- [string index $line 0] {
        "#" {
            settle
            set time [string range $line 1 end]
            if {$time > $to_time} {
                break
            }
        }
        b {
            set space [string first " " $line]
            set id [string range $line $space+1 end]
            if {[info exists width($id)]} {
                set text [string range $line 1 $space-1]
                set text [string map {x 0 z 0 X 0 Z 0} $text]
                dict set changes $id [string repeat 0 [expr {$width($id) - [string length $text]}]]$text
            }
        }
        0 - 1 - x - z - X - Z {
            set id [string range $line 1 end]
            if {[info exists width($id)]} {
                dict set changes $id [string map {x 0 z 0 X 0 Z 0} [string index $line 0]]
            }
        }
    }
}
settle
close $channel
if {$time < $to_time} {
    fail "the trace ends at $time, before $to_ns ns"
}

# table
set rows {}
for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] name clock enable
    set count $sampled($index)
    if {$count == 0} {
        fail "no $clock edge sampled $name"
    }
    set any [format %.4f [expr {double($any_count($index)) / $count}]]
    set mean [format %.4f [expr {$mean_sum($index) / $count}]]
    if {$enable eq "every"} {
        set kind "every cycle"
    } elseif {$mean ne $any} {
        set kind "per register $mean"
    } else {
        set kind ""
    }
    set details {}
    for {set i 0} {$i < [llength $part_names($index)]} {incr i} {
        lappend details "[lindex $part_names($index) $i] [format %.4f [expr {double($part_count($index.$i)) / $count}]]"
    }
    set change -
    if {[llength $watched($index)]} {
        set change [format %.4f [expr {double($changed($index)) / $count}]]
    }
    lappend rows [list $name $clock $any $change [string trim "$kind [join $details {, }]" {, }]]
}

set header {group clock enable changes note}
for {set i 0} {$i < 5} {incr i} {
    set column_width($i) [string length [lindex $header $i]]
    foreach row $rows {
        set column_width($i) [expr {max($column_width($i), [string length [lindex $row $i]])}]
    }
}
set border [join [lmap i {0 1 2 3 4} {string repeat = $column_width($i)}] "  "]
puts ".. table:: Write enable duty of each register group on the C1 workload, 0 to $to_ns ns, as the fraction of its clock's rising edges at which the enable is true (changes: edges after which the group's value differs)\n"
puts "   $border"
puts "   [string trimright [join [lmap i {0 1 2 3 4} {format %-*s $column_width($i) [lindex $header $i]}] {  }]]"
puts "   $border"
foreach row $rows {
    set cells {}
    foreach i {0 1 2 3 4} {
        if {$i in {2 3}} {
            lappend cells [format %*s $column_width($i) [lindex $row $i]]
        } else {
            lappend cells [format %-*s $column_width($i) [lindex $row $i]]
        }
    }
    puts "   [string trimright [join $cells {  }]]"
}
puts "   $border\n"
puts "Rising edges from 0 to $to_ns ns: clk $edges(clk), axi_clk $edges(axi_clk)."
