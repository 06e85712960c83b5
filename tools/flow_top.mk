TOP_DIR := $(abspath $(BUILD))/bpu
TOP_SYNTH_DIR := $(TOP_DIR)/synth
TOP_NETLIST := $(TOP_SYNTH_DIR)/bpu.v
TOP_RESULTS := $(TOP_DIR)/orfs/results/asap7/bpu/base
TOP_ABSTRACT_DIR := $(TOP_DIR)/abstract
TOP_ABSTRACT_RESULTS := $(TOP_ABSTRACT_DIR)/orfs/results/asap7/bpu_table/base

# synthesis of the hub, the partitions as black boxes or by their timing view
TOP_SYNTHESIZE = SCAN_EN_FREE=1 gatesyn --run-record $(1)/run.json tools/synth_top.tcl $(1) "$(2)" $(3)

# place and route through the stock flow, with the synthesized netlist standing in for its own
# The platform overwrites DONT_USE_CELLS, so the flops without a scan twin are barred on the command line.
TOP_ORFS = SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/bpu/config.mk) \
  WORK_HOME=$(TOP_DIR)/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*' \
  PRE_DETAIL_PLACE_TCL=$(abspath tools/dp_top.tcl) \
  PRE_GLOBAL_ROUTE_TCL=$(abspath tools/grt_top.tcl) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# provisional partition abstract from a stage of the partition's own run, written by the router
# Each corner's view is written in a session of its own, so that no view takes another corner's delays.
TOP_ABSTRACT = SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/bpu_table/config.mk) \
  WORK_HOME=$(TOP_ABSTRACT_DIR)/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(FLOW_THREADS) \
  ABSTRACT_SOURCE=$(1) \
  CORNERS=$(2) \
  do-generate_abstract

# a saved stage opened by the router alone, for timing reports and as a DEF for the other tools
TOP_ROUTER_SCRIPT = /usr/local/bin/laypnr -exit -no_init $(1)
