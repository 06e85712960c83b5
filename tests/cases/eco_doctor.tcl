# doctored copies of a routed database, bad inputs for the ECO checks
read_db $::env(DOCTOR_DATABASE)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]

proc shift {inst} {
  global step
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $step}] $y
}

switch $::env(DOCTOR_CHANGE) {
  clock_buffer {
    # the first buffer behind the clock port, one site east
    set port_net [[$block findBTerm clk] getNet]
    set buffer [[lindex [$port_net getITerms] 0] getInst]
    shift $buffer
    puts "moved [$buffer getName] ([[$buffer getMaster] getName]) one site east"
  }
  cells {
    # every n-th logic cell one site east, so that the given share of them moves
    set logic [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] getType] eq "CORE" ? $inst : [continue]}
    }]
    set count [expr {int(ceil([llength $logic] * $::env(DOCTOR_SHARE) / 100.0))}]
    set stride [expr {[llength $logic] / $count}]
    for {set index 0} {$index < $count} {incr index} {
      shift [lindex $logic [expr {$index * $stride}]]
    }
    puts "moved $count of [llength $logic] core cells one site east"

    # three buffers swapped to another threshold, two cells removed and two added, between the moved ones
    set others [lmap index [lsort -integer [lmap offset {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20} {expr {$offset * $stride + $stride / 2}}]] {lindex $logic $index}]
    set resized 0
    foreach inst $others {
      set master [$inst getMaster]
      if {$resized < 3 && [regsub {_R$} [$master getName] {_L} other] && [set swap [[ord::get_db] findMaster $other]] ne "NULL"} {
        $inst swapMaster $swap
        puts "resized [$inst getName] to $other"
        incr resized
        set others [lsearch -all -inline -not -exact $others $inst]
      }
    }
    foreach inst [lrange $others 0 1] {
      puts "removed [$inst getName]"
      odb::dbInst_destroy $inst
    }
    foreach name {doctor_added_0 doctor_added_1} {
      odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name
      puts "added $name"
    }
  }
}
write_db $::env(DOCTOR_COPY)
