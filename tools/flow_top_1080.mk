TOP1080_DIR := $(abspath $(BUILD))/bpu_1080
TOP1080_SYNTH_DIR := $(TOP1080_DIR)/synth
TOP1080_NETLIST := $(TOP1080_SYNTH_DIR)/bpu.v
TOP1080_RESULTS := $(TOP1080_DIR)/orfs/results/asap7/bpu/base
TOP1080_LOGS := $(TOP1080_DIR)/orfs/logs/asap7/bpu/base
TOP1080_CONFIG := $(abspath flow/bpu_1080/config.mk)

# synthesis of the grade's hub into folder $(1), with the partition's slow view $(2), the SDC $(3)
# and the RTL files $(4)
TOP1080_SYNTHESIZE = SYNTH_TOP_SDC=$(3) SYNTH_TOP_THREADS=$(FLOW_THREADS) SCAN_EN_FREE=1 \
  gatesyn --run-record $(1)/run.json tools/synth_top.tcl $(1) "$(2)" $(4)

# place and route through the stock flow, as for the released top
TOP1080_ORFS = SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP1080_CONFIG) \
  WORK_HOME=$(TOP1080_DIR)/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(TOP1080_NETLIST) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*' \
  PRE_DETAIL_PLACE_TCL=$(abspath tools/dp_top.tcl) \
  PRE_GLOBAL_ROUTE_TCL=$(abspath tools/grt_top.tcl) \
  -o $(TOP1080_RESULTS)/1_2_yosys.v -o $(TOP1080_RESULTS)/1_2_yosys.sdc

# a saved stage opened by the router alone, for reports and the repair stage
TOP1080_ROUTER_SCRIPT = /usr/local/bin/laypnr -exit -no_init -threads $(FLOW_THREADS) $(1)
