set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(B1_TIMING_CORNER)
set library_corner [expr {$corner eq "slow" ? "SS" : "FF"}]

foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${library_corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(B1_TIMING_TABLE_VIEWS)/bpu_table_$corner.lib
read_db $::env(B1_TIMING_DATABASE)
read_spef $::env(B1_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc constraints/bpu_func_b0.sdc

proc worst {delay args} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    return {none - -}
  }
  list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# paths that B1 changes, by their ends, so that B0 and B1 read alike
set groups [list \
  provider [list -to [get_pins {u_predict.s5_dir_q*/D u_predict.s5_provider_q*/D}]] \
  update [list -to [get_pins u_update.uq_valid_q*/D]] \
  read_data [list -to [get_pins {u_axi.rdata_q\[4\]*/D u_axi.rdata_q\[5\]*/D u_axi.rdata_q\[6\]*/D u_axi.rdata_q\[7\]*/D u_axi.rdata_q\[8\]*/D}]] \
  control [list -to [get_pins {u_axi.pred_enable_q*/D u_axi.train_enable_q*/D}]] \
  all {}]
if {[llength [get_cells -quiet u_axi.table_disable_q*]]} {
  lappend groups table_disable [list -to [get_pins u_axi.table_disable_q*/D]] from_table_disable [list -from [get_cells u_axi.table_disable_q*]]
}
foreach {name selection} $groups {
  foreach delay {max min} {
    lassign [worst $delay {*}$selection] slack start end
    puts [format "b1-timing %s %-18s %s %7s ps  %s -> %s" $corner $name [expr {$delay eq "max" ? "setup" : "hold "}] $slack $start $end]
  }
}

# every cell that the start layout lacks, through its output
if {$::env(B1_TIMING_START_DEF) ne ""} {
  set source [open $::env(B1_TIMING_START_DEF)]
  set text [read $source]
  close $source
  set start_cells {}
  foreach {-> name} [regexp -all -inline -line {^\s*-\s+(\S+)\s+\S+} [string range $text [string first COMPONENTS $text] [string first "END COMPONENTS" $text]]] {
    dict set start_cells $name 1
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        lassign [worst max -through $pin] setup
        lassign [worst min -through $pin] hold
        puts [format "b1-timing %s added %-48s %-22s setup %7s ps, hold %7s ps" $corner $name [[$inst getMaster] getName] $setup $hold]
      }
    }
  }
}

# insertion and skew on the axi_clk leaf that clocks PRED_EN, which the TBL_DIS registers join
set leaf [get_nets -of_objects [get_pins u_axi.pred_enable_q*/CLK]]
set arrivals {}
foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts "b1-timing no arrival at [get_full_name $pin]"
    exit 1
  }
  lappend arrivals [expr {($early + $late) / 2}]
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "b1-timing %s leaf %s: %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $corner \
  [get_full_name $leaf] [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
