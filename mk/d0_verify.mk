# revision D0 at the accepted queue depths, on the D0 copy
D0_DEPTHS := 24 40
D0_FORMAL_DIR := $(D0_DIR)/formal
D0_WORKLOAD_DIR := $(D0_DIR)/workload
D0_FORMAL_SOURCES := $(addprefix formal/,queue_bound.sby queue_drain.sby bpu_queue_bound.f bpu_queue_drain.f)

.PHONY: formal-d0 workload-d0
.NOTPARALLEL: formal-d0
.PRECIOUS: $(D0_FORMAL_DIR)/depth%/queue_bound.sby $(D0_FORMAL_DIR)/depth%/queue_drain.sby $(D0_WORKLOAD_DIR)/depth%/.built

formal-d0: $(addprefix formal-d0-,$(D0_DEPTHS))

workload-d0: $(addprefix workload-d0-,$(D0_DEPTHS))

# The released jobs are written for depth 40. Each copy reads the D0 sources at the folder's depth, and
# every credit count and limit keeps its distance from the depth, up to the largest count that the
# counter holds (31 at depth 24, in place of the planted 48).
# The gate cell is read from its model and its registers take the gate's enable, since a gate cut out as
# a black box would clock them from a free signal. The hub's table_disable input (from B1), which the
# harness leaves open, is free in every cycle.
$(D0_FORMAL_DIR)/depth%/queue_bound.sby $(D0_FORMAL_DIR)/depth%/queue_drain.sby: $(D0_FORMAL_SOURCES) $(D0_SRC_STAMP)
	mkdir -p $(@D)
	for job in queue_bound queue_drain; do \
	  perl -p -e 's{^\.\./rtl/}{$(D0_DIR)/src/rtl/}; s{^\.\./tb/}{$(CURDIR)/tb/};' \
	    -e 's{^(bpu_queue_\w+\.sv)$$}{$(CURDIR)/formal/$$1};' \
	    -e '$$_ .= "$(D0_DIR)/src/rtl/bpu_clock_gate.sv\n" if m{/rtl/bpu_sram_bank\.sv$$};' \
	    -e 'BEGIN { $$counts = 1; $$counts <<= 1 while $$counts <= $* + 4; }' \
	    -e 's{\b(CREDITS|LIMIT)=(\d+)}{"$$1=" . ($$2 - 40 + $*)}ge;' \
	    -e 's{\bCREDITS=(\d+)}{"CREDITS=" . ($$1 < $$counts ? $$1 : $$counts - 1)}ge;' \
	    -e 's{^(\w+: read_slang .*)$$}{$$1 -D BPU_UQ_DEPTH=$*};' \
	    -e '$$_ .= "formalff -declockgate\n" if m{^flatten$$};' \
	    formal/$$job.sby > $(@D)/$$job.sby; \
	  sed -e '/^--blackboxed-module ICGx4_ASAP7_75t_R$$/d' -e 's/^bpu_sram_bank\.sv$$/&\nbpu_clock_gate.sv/' \
	    formal/bpu_$$job.f > $(@D)/bpu_$$job.f; \
	done

# both jobs and the planted faults, as make formal runs them
formal-d0-%: $(D0_FORMAL_DIR)/depth%/queue_bound.sby
	rm -rf $(D0_FORMAL_DIR)/depth$*/drain* $(D0_FORMAL_DIR)/depth$*/bound*
	cd $(D0_FORMAL_DIR)/depth$* && $(SBY) -f -j $(FORMAL_JOBS) --prefix drain queue_drain.sby $(FORMAL_DRAIN_TASKS) > drain.log 2>&1 \
	  || { grep -E "summary|DONE|ERROR" drain.log; exit 1; }
	grep -E "DONE|Elapsed clock" $(D0_FORMAL_DIR)/depth$*/drain.log
	cd $(D0_FORMAL_DIR)/depth$* && $(SBY) -f -j $(FORMAL_JOBS) --prefix bound queue_bound.sby $(FORMAL_BOUND_TASKS) > bound.log 2>&1 \
	  || { grep -E "summary|DONE|ERROR" bound.log; exit 1; }
	grep -E "DONE|Elapsed clock" $(D0_FORMAL_DIR)/depth$*/bound.log
	@status=0; \
	for entry in $(FORMAL_EXPECTED); do \
	  task=$${entry%%:*}; label=$${entry#*:}; \
	  if grep -q "failed assertion .*[.]$$label at" $(D0_FORMAL_DIR)/depth$*/$$task/logfile.txt; then \
	    echo "fails as planted at depth $*: $$task ($$label)"; \
	  else \
	    echo "FAIL $$task at depth $*: $$label did not fail"; status=1; \
	  fi; \
	done; \
	exit $$status

# the D0 bench built at the depth of the folder
$(D0_WORKLOAD_DIR)/depth%/.built: $(D0_SRC_STAMP) $(sort $(wildcard tb/macros/*.sv tb/cells/*.sv))
	mkdir -p $(@D)
	$(call sim_build,$(@D),$(TB_TOP),BPU_B1 BPU_C1 BPU_UQ_DEPTH=$*,$(D0_SRC)/tb,$(D0_TB_SOURCES)) > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; exit 1)
	touch $@

workload-d0-%: $(D0_WORKLOAD_DIR)/depth%/.built
	@log=$(D0_WORKLOAD_DIR)/depth$*/workload.log; \
	$(call sim_run,$(D0_WORKLOAD_DIR)/depth$*,$(TB_TOP),+test=workload +period_ns=$(TB_PERIOD)) > $$log 2>&1; \
	if $(call tb_passed,$$log) && grep -qx 'FIGURE blocks_per_cycle 1.000' $$log; then \
	  echo "pass workload at depth $*"; status=0; else echo "FAIL workload at depth $*"; status=1; fi; \
	grep '^FIGURE' $$log | sed 's/^/  /'; \
	exit $$status
