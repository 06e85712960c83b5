# global route hook of the top
# The trunks, roots and branches of both clocks stay on M6 and M7.
set_net_routing -layers M6-M7 [get_nets {*_trunk_* clk_hub axi_clk_hub *_register_root_* clk_registers axi_clk_registers u_table*_clock_*}]

# No limit of the kit or the specification asks for the router's crosstalk repair, and at the top
# it buffered 4,449 nets that met every slew, capacitance and fanout limit
# (runs/bpu_repair_buffers.rst). The setting is kept in the database, so detailed routing and the
# final steps keep it too.
set_signoff_parts -noise_cures 0
