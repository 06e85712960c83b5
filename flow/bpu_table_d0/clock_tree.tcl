set block [ord::get_db_block]
set buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# gates of register groups; a bank's gate drives its macro alone and stays a sink of the tree
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > 2} {
    lappend gates $inst
  }
}
puts "clock gates of register groups: [llength $gates]"

# each gate's own subtree first
clock_tree_synthesis -clk_nets [lmap gate $gates { [[$gate findITerm GCLK] getNet] getName }] -buf_list $buffers

# The gates leave the clock net for a branch of their own at the clock pin, which is built first, so
# that each gate is reached early. Balanced with the gates as sinks of one tree, the tree put most
# gates a level down and brought every register 15 ps later than the released partition's.
set port_net [[$block findBTerm clk] getNet]
set gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clkbuf_gates]
set gate_net [odb::dbNet_create $block clknet_gates]
$gate_net setSigType CLOCK
[$gate_buffer findITerm A] connect $port_net
[$gate_buffer findITerm Y] connect $gate_net
set x 0
set y 0
foreach gate $gates {
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $gate_net
  lassign [$gate getLocation] gate_x gate_y
  incr x $gate_x
  incr y $gate_y
}
$gate_buffer setLocation [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]
$gate_buffer setPlacementStatus PLACED
global_connect
clock_tree_synthesis -clk_nets [$gate_net getName] -buf_list $buffers

# the register tree, balanced against the gates' branch
clock_tree_synthesis -buf_list $buffers
