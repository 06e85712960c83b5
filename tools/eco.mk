B0_DIR := $(abspath $(BUILD))/bpu_b0
B0_RESULTS := $(B0_DIR)/orfs/results/asap7/bpu/base
B0_LOGS := $(B0_DIR)/orfs/logs/asap7/bpu/base
ECO_THREADS ?= 4
B0_SCRIPT ?= eco/b0.tcl

# the stock flow on the B0 work area, with the B0 constraints and the partitions' A0 views
B0_ORFS = SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/bpu/config.mk) \
  WORK_HOME=$(B0_DIR)/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(ECO_THREADS) \
  TABLE_VIEWS=$(TOP_TABLE_VIEWS) \
  SDC_FILE=$(abspath constraints/bpu_func_b0.sdc) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*'

# the ECO script in the flow's environment, which gives it the corners' Liberty files and the wire values
B0_ECO = $(B0_ORFS) ECO_START=$(1) RUN_LOG_NAME_STEM=eco_b0 run RUN_SCRIPT=$(abspath $(B0_SCRIPT))

# a saved layout opened by the router alone, for timing reports
B0_ROUTER_SCRIPT = /usr/local/bin/laypnr -exit -no_init -threads $(ECO_THREADS) $(1)

# B0's netlist against the A0 layout's and against A0's synthesized netlist
B0_EQUIVALENCE = tools/eqcheck_b0.sh $(TOP_NETLIST) $(TOP_RESULTS)/6_final.v $(B0_RESULTS)/6_final.v $(TOP_TABLE_VIEWS) $(B0_DIR)/equiv

# revision B1: the stock flow on the B1 work area, as for B0
B1_SCRIPT ?= eco/b1.tcl
B1_ORFS = SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/bpu/config.mk) \
  WORK_HOME=$(B1_DIR)/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(ECO_THREADS) \
  TABLE_VIEWS=$(TOP_TABLE_VIEWS) \
  SDC_FILE=$(abspath constraints/bpu_func_b0.sdc) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*'

B1_ECO = $(B1_ORFS) ECO_START=$(1) RUN_LOG_NAME_STEM=eco_b1 run RUN_SCRIPT=$(abspath $(B1_SCRIPT))

# B1's netlist against the synthesized B1 RTL
B1_EQUIVALENCE = tools/eqcheck_b1.sh $(B1_NETLIST) $(B1_RESULTS)/6_final.v $(TOP_TABLE_VIEWS) $(B1_DIR)/equiv
