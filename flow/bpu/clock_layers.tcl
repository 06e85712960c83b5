set_net_routing -layers M6-M7 [get_nets {*_trunk_* clk_hub axi_clk_hub *_register_root_* clk_registers axi_clk_registers u_table*_clock_*}]
