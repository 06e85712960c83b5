# the allocation select alone, timed as it sits at u3
# The chosen providers arrive late from the update pipeline, the table enables and displaced bits early
# from registers. allocates[] returns to the gates that form chosen_from[], so it is due well before
# the decodes.
create_clock -name clk -period 1041.67
set_input_delay 960 -clock clk [get_ports chosen_from*]
set_input_delay 100 -clock clk [get_ports {enabled* kept*}]
set_output_delay 0 -clock clk [get_ports allocate*]
set_output_delay 300 -clock clk [get_ports allocates*]
set_load 2 [all_outputs]
