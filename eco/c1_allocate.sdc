# the allocation select alone, timed as it sits at u3
# The provider's decode arrives late from the update pipeline and the table enables early from the
# register interface, so synthesis keeps the decode's path short.
create_clock -name clk -period 1041.67
set_input_delay 960 -clock clk [get_ports wrong_from*]
set_input_delay 100 -clock clk [get_ports {enabled* kept*}]
set_output_delay 0 -clock clk [all_outputs]
set_load 2 [all_outputs]
