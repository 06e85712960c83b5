# revision C0: the spare ECO on the routed partition (run G) and on the routed B1 top
TABLE_C0_DIR := $(abspath $(BUILD))/bpu_table_c0
TABLE_C0_RESULTS := $(TABLE_C0_DIR)/orfs/results/asap7/bpu_table/base

TABLE_C0_ORFS = SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/bpu_table/config.mk) \
  WORK_HOME=$(TABLE_C0_DIR)/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(ECO_THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*'

TABLE_C0_ECO = $(TABLE_C0_ORFS) ECO_START=$(1) SPARE_LEVEL=table RUN_LOG_NAME_STEM=eco_c0 run RUN_SCRIPT=$(abspath eco/c0.tcl)

# abstract and timing view of one corner, as for the released partition
TABLE_C0_ABSTRACT = SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/bpu_table/config.mk) \
  WORK_HOME=$(TABLE_C0_DIR)/abstract/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(ECO_THREADS) \
  CORNERS=$(1) \
  do-generate_abstract

C0_DIR := $(abspath $(BUILD))/bpu_c0
C0_RESULTS := $(C0_DIR)/orfs/results/asap7/bpu/base

# the B1 top's flow on the C0 work area, with the B0 constraints and the C0 partition's views
C0_ORFS = SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/bpu/config.mk) \
  WORK_HOME=$(C0_DIR)/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(ECO_THREADS) \
  TABLE_VIEWS=$(TABLE_C0_DIR)/views \
  SDC_FILE=$(abspath constraints/bpu_func_b0.sdc) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*'

C0_ECO = $(C0_ORFS) ECO_START=$(1) SPARE_LEVEL=top RUN_LOG_NAME_STEM=eco_c0 run RUN_SCRIPT=$(abspath eco/c0.tcl)
