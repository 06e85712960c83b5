include tools/sim.mk

TB_BUILD = build/tb
TB_TOP = bpu_tb
TB_PERIOD = 1.04167
TB_RUNS = workload loops redirect reuse parity axi reset_core reset_axi reset_both review tagged review2
TB_DEPTHS = 24 40

TB_RTL = rtl/bpu_pkg.sv $(filter-out rtl/bpu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_MODELS = $(sort $(wildcard tb/macros/*.sv tb/cells/*.sv))
TB_SOURCES = $(TB_RTL) $(TB_MODELS) model/bpu_ref_pkg.sv tb/bpu_tb_pkg.sv tb/bpu_tb.sv tb/bpu_tb_checks.sv
TB_DEPENDS = $(TB_SOURCES) tb/bpu_tb_tests.sv

# a run passes when its last line before the simulator's own report is BENCH PASS
tb_passed = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: bench bench-depth

# the package's own depth, as the sign-off builds it
$(TB_BUILD)/default/V$(TB_TOP): $(TB_DEPENDS)
	mkdir -p $(@D)
	$(call sim_build,$(@D),$(TB_TOP),,tb,$(TB_SOURCES)) > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; exit 1)

$(TB_BUILD)/depth%/V$(TB_TOP): $(TB_DEPENDS)
	mkdir -p $(@D)
	$(call sim_build,$(@D),$(TB_TOP),BPU_UQ_DEPTH=$*,tb,$(TB_SOURCES)) > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; exit 1)

bench: $(TB_BUILD)/default/V$(TB_TOP)
	@status=0; \
	for run in $(TB_RUNS); do \
	  $(call sim_run,$(TB_BUILD)/default,$(TB_TOP),+test=$$run +period_ns=$(TB_PERIOD)) > $(TB_BUILD)/default/$$run.log 2>&1; \
	  if $(call tb_passed,$(TB_BUILD)/default/$$run.log); then echo "pass $$run"; else echo "FAIL $$run"; status=1; fi; \
	  grep '^FIGURE' $(TB_BUILD)/default/$$run.log | sed 's/^/  /'; \
	done; \
	exit $$status

# the workload must still predict one block per cycle at the accepted queue depths
bench-depth: $(foreach depth,$(TB_DEPTHS),$(TB_BUILD)/depth$(depth)/V$(TB_TOP))
	@status=0; \
	for depth in $(TB_DEPTHS); do \
	  log=$(TB_BUILD)/depth$$depth/workload.log; \
	  $(call sim_run,$(TB_BUILD)/depth$$depth,$(TB_TOP),+test=workload +period_ns=$(TB_PERIOD)) > $$log 2>&1; \
	  if $(call tb_passed,$$log) && grep -qx 'FIGURE blocks_per_cycle 1.000' $$log; then \
	    echo "pass workload at depth $$depth"; else echo "FAIL workload at depth $$depth"; status=1; fi; \
	  grep '^FIGURE' $$log | sed 's/^/  /'; \
	done; \
	exit $$status
