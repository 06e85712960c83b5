TABLE1080_DIR := $(abspath $(BUILD))/bpu_table_1080
TABLE1080_NETLIST := $(TABLE1080_DIR)/synth/bpu_table.v
TABLE1080_RESULTS := $(TABLE1080_DIR)/orfs/results/asap7/bpu_table/base
TABLE1080_VIEWS_DIR := $(TABLE1080_DIR)/views
TABLE1080_CONFIG := $(abspath flow/bpu_table_1080/config.mk)

# synthesis at the grade's period, into folder $(1) with the functional SDC $(2)
TABLE1080_SYNTHESIZE = TABLE_SYNTH_SDC=$(2) SCAN_EN_FREE=1 FLOW_THREADS=$(FLOW_THREADS) \
  gatesyn --run-record $(1)/run.json tools/synth.tcl $(1)

# place and route through the stock flow, as for the released partition
TABLE1080_ORFS = SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TABLE1080_CONFIG) \
  WORK_HOME=$(TABLE1080_DIR)/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(TABLE1080_NETLIST) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*' \
  -o $(TABLE1080_RESULTS)/1_2_yosys.v -o $(TABLE1080_RESULTS)/1_2_yosys.sdc

# abstract and timing view of corner $(1)
TABLE1080_ABSTRACT = SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TABLE1080_CONFIG) \
  WORK_HOME=$(TABLE1080_DIR)/abstract/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(FLOW_THREADS) \
  CORNERS=$(1) \
  do-generate_abstract

# a script on a saved database, in a router session of its own
TABLE1080_ROUTER_SCRIPT = /usr/local/bin/laypnr -exit -no_init -threads $(FLOW_THREADS) $(1)
