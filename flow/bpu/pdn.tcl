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

# M8 and M9 carry power only, each M9 strap under a column of bumps of its rail, 20 um from the next
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.2 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 8.92 -starts_with POWER -extend_to_boundary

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

# checkpoint macros, M4 supply pins joined by M5 straps over each macro
define_pdn_grid -macro -cells fakeregfile_64x64 -name checkpoint -voltage_domains CORE -halo 1.08
add_pdn_stripe -grid checkpoint -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_connect -grid checkpoint -layers {M4 M5}
add_pdn_connect -grid checkpoint -layers {M5 M6}
