set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set database $::env(TABLE_CHECK_DB)
set def_file $::env(TABLE_CHECK_DEF)
set failures {}

foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $database
write_def $def_file

# every name in the constraints must match an object
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command strict_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [strict_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::failures "COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(TABLE_SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename strict_$command $command
}

# slow corner, with placement parasitics
source $platform_dir/setRC.tcl
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -digits 1 -format end -group_path_count 10

# every endpoint constrained
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
puts $setup_report
if {[regexp -nocase {unconstrained} $setup_report]} {
  lappend failures "unconstrained endpoints"
}

# macros placed inside the core, apart and on the row grid
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] lies outside the core"
  }
  if {([$box yMin] - [$core yMin]) % $row_height} {
    lappend failures "[$inst getName] is off the row grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# every supply pin on its net, and both nets reach every fixed instance
# Cells are not on their rows before detailed placement, so the grid is checked against macros and taps.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "placement checks passed"
