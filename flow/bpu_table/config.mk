export DESIGN_NAME = bpu_table
export DESIGN_NICKNAME = bpu_table
export PLATFORM = asap7

project_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
script_dir := $(project_dir)/flow/scripts

export VERILOG_FILES = $(project_dir)/rtl/bpu_pkg.sv $(project_dir)/rtl/bpu_sram_bank.sv $(wildcard $(project_dir)/rtl/bpu_table*.sv)
export SDC_FILE = $(project_dir)/constraints/bpu_table_func.sdc
export TABLE_SDC_FILE = $(SDC_FILE)

# clock wires estimated on M5, where the tree is routed
export LAYER_PARASITICS_FILE = $(script_dir)/bpu_table_rc.tcl

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# floorplan
# The outline is sized for 52% at the final layout. The synthesized cells with their scan flops and
# taps (2,160 um2 for 15,189 cells) grow by 12.3% through repair, the clock tree and hold buffers,
# and 2,426 um2 at 52% plus the four banks (2,809 um2) over 328 rows (88.56 um) gives the width. The
# height holds two stacked banks and the east pins above them. The margin keeps rails and straps off
# the edge, so that only the M6 straps become supply pins.
export DIE_AREA = 0 0 85.32 89.64
export CORE_AREA = 0.432 0.54 84.888 89.1
export MACRO_PLACEMENT_TCL = $(script_dir)/bpu_table_macros.tcl
export MACRO_PLACE_HALO = 2.16 1.08
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(script_dir)/bpu_table_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(script_dir)/bpu_table_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(script_dir)/bpu_table_scan_swap.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(script_dir)/bpu_table_scan_stitch.tcl
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100

# clock tree, with the port budgets read again once the tree is built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(script_dir)/bpu_table_post_cts.tcl
# The tree is built of SLVT buffers, which the tree builder does not pick by itself. With its own
# RVT choice the registers saw 160 ps at the slow corner, with these 117 ps at the same three levels,
# and hold repair took 609 buffers in place of 895.
export CTS_ARGS = -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
  BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# hold margin in ps, kept at sign-off for the few ps that timing across the hierarchy loses
export HOLD_SLACK_MARGIN = 20

# reports and streaming
# The banks have no layout in the kit, so they stand empty in the GDS.
export SKIP_REPORT_METRICS = 1
export GDS_ALLOW_EMPTY = fakeram.*
