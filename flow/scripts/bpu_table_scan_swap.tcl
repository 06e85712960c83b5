set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# every flop to the scan flop of its threshold
# SDFHx1 adds SI and SE to the pins of DFFHQN, so the flop is rebuilt under its own name. SI stays open
# until the chain is stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setLocation {*}$location
  incr swapped
}
puts "scan flops: $swapped"
