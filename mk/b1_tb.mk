# revision B1's testbench: the patched copy of the bench and model, with the B1 cases, on the B1 RTL
B1_TB_BUILD = $(BUILD)/bpu_b1/tb
B1_TB_TOP := bpu_tb
B1_TB_SOURCES = $(B1_RTL) $(sort $(wildcard tb/macros/*.sv tb/cells/*.sv)) \
	$(addprefix $(B1_SRC)/,model/bpu_ref_pkg.sv tb/bpu_tb_pkg.sv tb/bpu_tb.sv tb/bpu_tb_checks.sv)

.PHONY: bench-b1

$(B1_TB_BUILD)/V$(B1_TB_TOP): $(B1_SRC_STAMP)
	mkdir -p $(@D)
	$(call sim_build,$(@D),$(B1_TB_TOP),BPU_B1,$(B1_SRC)/tb,$(B1_TB_SOURCES)) > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; exit 1)

# Every run of the bench, as for A0. A workload log without the figures of the disabled tables
# means that the bench was built without its B1 cases, which fails.
bench-b1: $(B1_TB_BUILD)/V$(B1_TB_TOP)
	@status=0; \
	for run in $(TB_RUNS); do \
	  log=$(B1_TB_BUILD)/$$run.log; \
	  $(call sim_run,$(B1_TB_BUILD),$(B1_TB_TOP),+test=$$run +period_ns=$(TB_PERIOD)) > $$log 2>&1; \
	  if $(call tb_passed,$$log); then echo "pass $$run"; else echo "FAIL $$run"; status=1; fi; \
	  grep '^FIGURE' $$log | sed 's/^/  /'; \
	done; \
	grep -q '^FIGURE tbl_dis_' $(B1_TB_BUILD)/workload.log || { echo "FAIL workload ran without the B1 cases"; status=1; }; \
	exit $$status
