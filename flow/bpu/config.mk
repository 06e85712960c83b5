PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = bpu
export DESIGN_NICKNAME = bpu
export PLATFORM = asap7

# constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/bpu_func.sdc

# cells and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

# checkpoint macros and table partitions
TABLE_VIEWS ?= $(PROJECT_DIR)/build/bpu_table/views
CHECKPOINT_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TABLE_VIEWS)/bpu_table.lef
export ADDITIONAL_LIBS = $(CHECKPOINT_LIB) $(TABLE_VIEWS)/bpu_table_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CHECKPOINT_LIB) $(TABLE_VIEWS)/bpu_table_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CHECKPOINT_LIB) $(TABLE_VIEWS)/bpu_table_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# outline, 5:1, as runs/bpu_outline.rst derives it
export DIE_AREA = 0 0 602.1 120.42
export CORE_AREA = 1.08 1.08 601.02 119.34
export HUB_WIDTH = 53.46
export TABLE_CHANNEL = 5.4
export CHECKPOINT_CHANNEL = 12.96

# floorplan hooks
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/bpu/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/bpu/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/bpu/pdn.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# scan flops swapped in as in the partitions
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/bpu_table_scan_swap.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60

# update input registers held in the hub, and scan chains stitched by location once the cells are placed
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/bpu/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/bpu/scan_stitch.tcl

# clock trunks from the east pins to the hub's centre, legalized with the other cells
# (the trunk script flow/bpu/clock_trunk.tcl is the detailed placement hook, set with the router's
# own layer commands in tools/)

# clock tree, routing and finishing
include $(PROJECT_DIR)/flow/bpu/route.mk
