# clock tree
# As released, the hub's register tree and the register interface clock's tree are built below the
# roots that the trunk script leaves at the hub's centre, of SLVT buffers. The checkpoint ID gates are
# sinks of the hub's tree, and each drives its six registers without a tree of its own.
export CTS_ARGS = -clk_nets {clk_registers axi_clk_registers} \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
  BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(D0_FLOW_DIR)/post_cts.tcl
export TOP_FLOW_DIR = $(RELEASED_FLOW_DIR)
export CLOCK_TRUNK_TCL = $(D0_FLOW_DIR)/clock_trunk.tcl
export TOP_SDC_FILE = $(PROJECT_DIR)/constraints/bpu_func_b0.sdc

# mean arrival at the port registers behind a partition's clock pin at the slow corner, with the pin
# driven at the branch's slew of about 22 ps (make table-insertion-d0)
export TABLE_CLOCK_INSERTION = 115

# clock wires estimated on M5
export LAYER_PARASITICS_FILE = $(RELEASED_FLOW_DIR)/rc.tcl

# capacitance of the clock trunk and branch wires on M6 and M7, fF a micron as extracted
export CLOCK_TRUNK_CAPACITANCE = 0.10

# hold margin in ps
export HOLD_SLACK_MARGIN = 10

# uncertainty of the paths between clk and axi_clk in the flow's repairs, ps
# The chip aligns axi_clk to clk as it does for B1, so the block must accept axi_clk up to 66.1 ps late
# and 32.7 ps early. A late axi_clk takes its delay from the setup of paths into clk and from the hold
# of paths into axi_clk, an early one from the other two checks. Each of these paths is repaired to
# its side's figure with 3 ps to spare on the clock-tree database and some 5 ps for the clock trim and
# the extracted wires after routing, 74 ps late and 41 ps early by the SDC's own uncertainty: hold
# takes the SDC's 8 ps plus the figure less the 10 ps margin, setup the SDC's 31 ps plus the figure.
# The sign-off constraints keep 8 and 31 ps.
export CROSSING_LATE_HOLD_UNCERTAINTY = 72
export CROSSING_LATE_SETUP_UNCERTAINTY = 105
export CROSSING_EARLY_HOLD_UNCERTAINTY = 39
export CROSSING_EARLY_SETUP_UNCERTAINTY = 72

# clock pads and roots trimmed by the extracted arrivals
export POST_DETAIL_ROUTE_TCL = $(D0_FLOW_DIR)/clock_trim.tcl

# reports and streaming
# M8 and M9 carry only power, and the platform gives them no resistance for the drop analysis.
export PRE_FINAL_REPORT_TCL = $(RELEASED_FLOW_DIR)/final_rc.tcl
export SKIP_REPORT_METRICS = 1
export ADDITIONAL_GDS = $(TABLE_VIEWS)/bpu_table.gds
