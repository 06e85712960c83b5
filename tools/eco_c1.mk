# revision C1: the metal-only ECO on the routed C0 top
C1_RESULTS = $(C1_DIR)/orfs/results/asap7/bpu/base
C1_SPARE_TYPES := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R AOI221x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R \
  XOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R

# the changed cone synthesized to the hub's spare types alone
C1_PATCH_SYNTHESIZE = gatesyn --run-record $(1)/run.json tools/synth_spares.tcl $(1) bpu_c1_allocate eco/c1_allocate.sdc \
  "$(C1_SPARE_TYPES)" eco/c1_allocate.sv

# the B1 top's flow on the C1 work area, with the B0 constraints and the C0 partition's views
C1_ORFS = SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/bpu/config.mk) \
  WORK_HOME=$(C1_DIR)/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(ECO_THREADS) \
  TABLE_VIEWS=$(TABLE_C0_DIR)/views \
  SDC_FILE=$(abspath constraints/bpu_func_b0.sdc) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*'

C1_ECO = $(C1_ORFS) ECO_START=$(1) C1_PATCH_NETLIST=$(2) RUN_LOG_NAME_STEM=eco_c1 run RUN_SCRIPT=$(abspath eco/c1.tcl)
