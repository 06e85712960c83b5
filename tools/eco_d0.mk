# revision D0: the spare ECO on the routed D0 partition, and its views
TABLE_D0_SPARE_DIR = $(TABLE_D0_DIR)/spares
TABLE_D0_SPARE_RESULTS = $(TABLE_D0_SPARE_DIR)/orfs/results/asap7/bpu_table/base

TABLE_D0_SPARE_ORFS = SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TABLE_D0_CONFIG) \
  WORK_HOME=$(TABLE_D0_SPARE_DIR)/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(ECO_THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*'

TABLE_D0_SPARE_ECO = $(TABLE_D0_SPARE_ORFS) ECO_START=$(1) SPARE_LEVEL=table RUN_LOG_NAME_STEM=eco_spares run RUN_SCRIPT=$(abspath eco/spares.tcl)

# abstract and timing view of one corner, as for the released partition
TABLE_D0_ABSTRACT = SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TABLE_D0_CONFIG) \
  WORK_HOME=$(TABLE_D0_DIR)/abstract/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(ECO_THREADS) \
  CORNERS=$(1) \
  do-generate_abstract

# the spare ECO on the routed D0 top, in the top's own flow, which writes its routed stage again
TOP_D0_ECO = $(TOP_D0_ORFS) TABLE_VIEWS=$(TOP_D0_TABLE_VIEWS) ECO_START=$(1) SPARE_LEVEL=top \
  RUN_LOG_NAME_STEM=eco_spares run RUN_SCRIPT=$(abspath eco/spares.tcl)
