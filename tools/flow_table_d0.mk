TABLE_D0_DIR := $(abspath $(BUILD))/bpu_table_d0
TABLE_D0_NETLIST := $(TABLE_D0_DIR)/synth/bpu_table.v
TABLE_D0_RESULTS := $(TABLE_D0_DIR)/orfs/results/asap7/bpu_table/base
TABLE_D0_CONFIG := $(abspath flow/bpu_table_d0/config.mk)

# synthesis of the partition sources in folder $(2) into folder $(1), with the released SDC
TABLE_D0_SYNTHESIZE = TABLE_RTL_DIR=$(2) SCAN_EN_FREE=1 FLOW_THREADS=$(FLOW_THREADS) \
  gatesyn --run-record $(1)/run.json tools/synth.tcl $(1)

# place and route through the stock flow, as for the released partition
TABLE_D0_ORFS = SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TABLE_D0_CONFIG) \
  WORK_HOME=$(TABLE_D0_DIR)/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(TABLE_D0_NETLIST) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*' \
  -o $(TABLE_D0_RESULTS)/1_2_yosys.v -o $(TABLE_D0_RESULTS)/1_2_yosys.sdc

# a script on a saved database, in a router session of its own
TABLE_D0_ROUTER_SCRIPT = /usr/local/bin/laypnr -exit -no_init -threads $(FLOW_THREADS) $(1)

# equivalence of the placed database's netlist and the D0 copy of the RTL
TABLE_D0_PLACED_EQUIVALENCE = tools/eqcheck_table_placed.sh $(TABLE_D0_RESULTS)/3_place.odb $(TABLE_D0_DIR)/eqcheck_placed \
  $(D0_SRC)/rtl
