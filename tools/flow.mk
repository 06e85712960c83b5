TABLE_DIR := $(abspath $(BUILD))/bpu_table
# The queue depth is the package's; TABLE_UQ_DEPTH synthesizes another one apart, for exploration.
TABLE_UQ_DEPTH ?=
TABLE_SYNTH_DIR := $(TABLE_DIR)/synth$(if $(TABLE_UQ_DEPTH),_uq$(TABLE_UQ_DEPTH))
TABLE_NETLIST := $(TABLE_SYNTH_DIR)/bpu_table.v
TABLE_RESULTS := $(TABLE_DIR)/orfs/results/asap7/bpu_table/base
FLOW_THREADS ?= 8

# synthesis
# The flow SDC leaves scan_en free, so that shift paths are repaired for hold too.
TABLE_SYNTHESIZE = SCAN_EN_FREE=1 FLOW_THREADS=$(FLOW_THREADS) gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2)

# place and route through the stock flow, with the synthesized netlist standing in for its own
# The platform overwrites DONT_USE_CELLS, so the flops without a scan twin are barred on the command line.
TABLE_ORFS = SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/bpu_table/config.mk) \
  WORK_HOME=$(TABLE_DIR)/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(TABLE_NETLIST) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*' \
  -o $(TABLE_RESULTS)/1_2_yosys.v -o $(TABLE_RESULTS)/1_2_yosys.sdc

# abstract and timing view of one corner, from a results folder holding 6_final.odb, .spef and .sdc
TABLE_ABSTRACT = SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/bpu_table/config.mk) \
  WORK_HOME=$(TABLE_DIR)/abstract/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(FLOW_THREADS) \
  CORNERS=$(1) \
  do-generate_abstract

# a database opened by the router alone, as a DEF for the other tools
TABLE_ROUTER_SCRIPT = /usr/local/bin/laypnr -exit -no_init $(1)

# equivalence of the synthesized netlist and the RTL
TABLE_EQUIVALENCE = tools/eqcheck_table.sh $(TABLE_SYNTH_DIR) $(TABLE_DIR)/eqcheck

# equivalence of the placed database's netlist and the RTL
TABLE_PLACED_EQUIVALENCE = tools/eqcheck_table_placed.sh $(TABLE_RESULTS)/3_place.odb $(TABLE_DIR)/eqcheck_placed
