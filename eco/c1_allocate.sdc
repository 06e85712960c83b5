# the allocation select alone, timed as it sits at u3 in C0
# The chosen providers leave the AND gates at about 1,000 ps, the table enables reach u3 through B1's
# repeaters at about 600 ps, and the displaced bits leave their registers at about 420 ps (C0's slow
# corner). allocates[] returns to the AND gates, so it is due before the decodes reach them, at about
# 900 ps.
create_clock -name clk -period 1041.67
set_input_delay 1000 -clock clk [get_ports chosen_from*]
set_input_delay 600 -clock clk [get_ports enabled*]
set_input_delay 420 -clock clk [get_ports kept*]
set_output_delay 0 -clock clk [get_ports allocate*]
set_output_delay 141.67 -clock clk [get_ports allocates*]
set_load 2 [all_outputs]
