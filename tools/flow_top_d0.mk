TOP_D0_DIR := $(abspath $(BUILD))/bpu_d0
TOP_D0_SYNTH_DIR := $(TOP_D0_DIR)/synth
TOP_D0_NETLIST := $(TOP_D0_SYNTH_DIR)/bpu.v
TOP_D0_RESULTS := $(TOP_D0_DIR)/orfs/results/asap7/bpu/base
TOP_D0_LOGS := $(TOP_D0_DIR)/orfs/logs/asap7/bpu/base
TOP_D0_CONFIG := $(abspath flow/bpu_d0/config.mk)

# synthesis of the D0 hub into folder $(1), with the partition's slow view $(2), the SDC $(3)
# and the RTL files $(4)
TOP_D0_SYNTHESIZE = SYNTH_TOP_SDC=$(3) SYNTH_TOP_THREADS=$(FLOW_THREADS) SCAN_EN_FREE=1 \
  gatesyn --run-record $(1)/run.json tools/synth_top.tcl $(1) "$(2)" $(4)

# place and route through the stock flow, as for the released top
TOP_D0_ORFS = SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_D0_CONFIG) \
  WORK_HOME=$(TOP_D0_DIR)/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(TOP_D0_NETLIST) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*' \
  PRE_DETAIL_PLACE_TCL=$(abspath tools/dp_top.tcl) \
  PRE_GLOBAL_ROUTE_TCL=$(abspath tools/grt_top.tcl) \
  -o $(TOP_D0_RESULTS)/1_2_yosys.v -o $(TOP_D0_RESULTS)/1_2_yosys.sdc

# a saved stage opened by the router alone, for reports and the window on the clock-tree database
TOP_D0_ROUTER_SCRIPT = /usr/local/bin/laypnr -exit -no_init -threads $(FLOW_THREADS) $(1)
