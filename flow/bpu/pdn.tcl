# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# top cells in the strips, channels and hub: rails with M5 and M6 straps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# M7 straps over the whole die, which also reach the partitions' M6 supply pins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.696 -pitch 6.48 -offset 1.0 -extend_to_boundary

# M8 and M9 carry power only
# Both layers allow straps of at most 2 um. The hub's centre lies 20 um from the nearest bump of either
# rail, so its current spreads over M8 straps of alternating rails every 3 um, and four M9 straps 4 um
# apart lie under each 16 um bump. pdngen places an M9 strap of offset 8.92 at x = 9.1 um, so the four
# are centred 6 and 2 um either side of the first VDD bump at x = 10 um, and 20 um further for VSS.
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0 -extend_to_boundary
foreach shift {-6 -2 2 6} {
  add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 18.2 -pitch 40.0 -offset [expr {8.92 + $shift}] -starts_with POWER -extend_to_boundary
}

# vias
# The deck wants 45 nm between V6 cuts and pdngen's arrays give 34, and M8 to M9 arrays break the
# layout check at their default pitch, so both pairs get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# table partitions, joined from the M7 straps to their M6 supply pins
define_pdn_grid -macro -cells bpu_table -name table -voltage_domains CORE -halo 0
add_pdn_connect -grid table -layers {M6 M7} -cut_pitch 0.078

# checkpoint macros, M4 supply pins joined by a grid of their own from M5 to M7
# Each macro draws 6 mW through its M4 pins alone, so its grid is twice as dense as the hub's on M5 and
# M6, and on M7 it has a strap of each rail every 3.24 um, where the hub's has one every 6.48.
define_pdn_grid -macro -cells fakeregfile_64x64 -name checkpoint -voltage_domains CORE -halo 1.08
add_pdn_stripe -grid checkpoint -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.42
add_pdn_stripe -grid checkpoint -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.4
add_pdn_stripe -grid checkpoint -layer M7 -width 0.544 -spacing 1.076 -pitch 3.24 -offset 0.5
add_pdn_connect -grid checkpoint -layers {M4 M5}
add_pdn_connect -grid checkpoint -layers {M5 M6}
add_pdn_connect -grid checkpoint -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid checkpoint -layers {M7 M8}
