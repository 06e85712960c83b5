PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
RELEASED_FLOW_DIR = $(PROJECT_DIR)/flow/bpu
GRADE_FLOW_DIR = $(PROJECT_DIR)/flow/bpu_1080
D0_FLOW_DIR = $(PROJECT_DIR)/flow/bpu_d0

export DESIGN_NAME = bpu
export DESIGN_NICKNAME = bpu
export PLATFORM = asap7

# constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/bpu_func_b0.sdc

# cells and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

# checkpoint macros and the D0 table partitions
TABLE_VIEWS ?= $(PROJECT_DIR)/build/bpu_table_d0/views
CHECKPOINT_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TABLE_VIEWS)/bpu_table.lef
export ADDITIONAL_LIBS = $(CHECKPOINT_LIB) $(TABLE_VIEWS)/bpu_table_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CHECKPOINT_LIB) $(TABLE_VIEWS)/bpu_table_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CHECKPOINT_LIB) $(TABLE_VIEWS)/bpu_table_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# B1's outline
# The partitions are placed from their LEF width, so the narrower D0 partitions stand nearer the hub
# with the same channels.
export DIE_AREA = 0 0 602.1 120.42
export CORE_AREA = 1.08 1.08 601.02 119.34
export HUB_WIDTH = 53.46
export TABLE_CHANNEL = 5.4
export CHECKPOINT_CHANNEL = 12.96

# floorplan hooks: B1's pins, then the released macro placement and grid
export PIN_REFERENCE_DEF ?= $(PROJECT_DIR)/build/bpu_b1/orfs/results/asap7/bpu/base/6_final.def
export FOOTPRINT_TCL = $(GRADE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(RELEASED_FLOW_DIR)/macros.tcl
export PDN_TCL = $(RELEASED_FLOW_DIR)/pdn.tcl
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

# update input registers and reset synchronizers held as released, and scan chains stitched by
# location once the cells are placed, each clock gate's registers together
export PRE_GLOBAL_PLACE_TCL = $(RELEASED_FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(D0_FLOW_DIR)/scan_stitch.tcl

# clock tree, routing and finishing
include $(D0_FLOW_DIR)/route.mk
