# clock tree
# The hub's register tree and the register interface clock's tree are built below the roots that
# the trunk script leaves at the hub's centre, so that the trunks and the partitions' branches stay
# as built. The port budgets are read again once the tree is built. Both trees are built of SLVT
# buffers, which the tree builder does not pick by itself. They took the hub's tree below its root
# from 165 to 193 ps down to 121 to 139 ps at the slow corner, by the tree builder's own figures.
export CTS_ARGS = -clk_nets {clk_registers axi_clk_registers} \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
  BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RELEASED_FLOW_DIR)/post_cts.tcl
export TOP_FLOW_DIR = $(RELEASED_FLOW_DIR)
export TOP_SDC_FILE = $(PROJECT_DIR)/constraints/bpu_1080_func.sdc

# mean register arrival behind a partition's clock pin at the slow corner, from the grade's routed
# partition with the pin driven at the branch's slew of about 22 ps (make table-insertion-1080)
export TABLE_CLOCK_INSERTION = 102

# clock wires estimated on M5
export LAYER_PARASITICS_FILE = $(RELEASED_FLOW_DIR)/rc.tcl

# capacitance of the clock trunk and branch wires on M6 and M7, fF a micron as extracted
export CLOCK_TRUNK_CAPACITANCE = 0.10

# hold margin in ps
export HOLD_SLACK_MARGIN = 10


# clock pads and roots trimmed by the extracted arrivals
export POST_DETAIL_ROUTE_TCL = $(RELEASED_FLOW_DIR)/clock_trim.tcl

# reports and streaming
# M8 and M9 carry only power, and the platform gives them no resistance for the drop analysis.
export PRE_FINAL_REPORT_TCL = $(RELEASED_FLOW_DIR)/final_rc.tcl
export SKIP_REPORT_METRICS = 1
export ADDITIONAL_GDS = $(TABLE_VIEWS)/bpu_table.gds
