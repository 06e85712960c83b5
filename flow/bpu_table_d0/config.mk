include $(dir $(lastword $(MAKEFILE_LIST)))../bpu_table/config.mk

# partition sources of the D0 copy, with the clock gate wrapper once its patch adds it
d0_rtl_dir := $(project_dir)/build/bpu_d0/src/rtl
export VERILOG_FILES = $(d0_rtl_dir)/bpu_pkg.sv $(d0_rtl_dir)/bpu_sram_bank.sv \
  $(wildcard $(d0_rtl_dir)/bpu_clock_gate.sv $(d0_rtl_dir)/bpu_table*.sv)

# floorplan
# The outline is derived as the released one is, from D0's own cells: 2,106 um2 at global route in
# the trial and C0's 51 um2 of spares, 2,157 um2 at 52% plus the four banks (2,809 um2) over the
# released 328 rows (88.56 um) give a core 78.57 um wide (1,455 sites). The height and the margin
# are the released ones, so the banks stay stacked and flush with the east and west core edges.
export DIE_AREA = 0 0 79.434 89.64
export CORE_AREA = 0.432 0.54 79.002 89.1

# the chain keeps each clock gate's registers together
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(project_dir)/flow/bpu_table_d0/scan_stitch.tcl

# clock tree
# The gates' branch and the register tree are built by flow/bpu_table_d0/clock_tree.tcl ahead of the
# stage's own call, which then keeps them.
export PRE_CTS_TCL = $(project_dir)/flow/bpu_table_d0/clock_tree.tcl
export CTS_ARGS = -keep_tree
