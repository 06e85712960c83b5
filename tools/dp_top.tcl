# detailed placement hook of the top: the clock trunks, then their routing layers
# The trunks and branches are routed on the two fastest layers, M6 along the strips and M7 across
# them, so that the placement's estimates and repairs price them as routed.
if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
  source $::env(CLOCK_TRUNK_TCL)
} else {
  source $::env(TOP_FLOW_DIR)/clock_trunk.tcl
}
foreach buffer $::clock_structure {
  set_net_routing -layers M6-M7 [get_nets [[[$buffer findITerm Y] getNet] getName]]
}
