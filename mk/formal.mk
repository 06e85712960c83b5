FORMAL_SOURCE_DIR ?= formal
FORMAL_BUILD_DIR ?= build/formal
FORMAL_JOBS ?= 4
SBY ?= sby

# task of each job, and for a task that must fail, the assertion that must fail in it
FORMAL_DRAIN_TASKS := proof stall headless waits unfilled pending
FORMAL_BOUND_TASKS := c44 c40 lemma fill44 fill40 c45 c48 leak ignored spurious
FORMAL_EXPECTED := drain_stall:no_second_wait drain_headless:pop_has_head drain_waits:no_wait \
                   drain_unfilled:fill_started drain_pending:wait_all_busy \
                   bound_fill44:bound bound_fill40:bound bound_c45:overflow \
                   bound_c48:overflow bound_leak:credits_held bound_ignored:clearing_idle \
                   bound_spurious:return_second

.PHONY: formal formal-drain formal-bound

# one job at a time, so that a run never takes more than its processes
.NOTPARALLEL: formal

formal: formal-drain formal-bound
	@status=0; \
	for entry in $(FORMAL_EXPECTED); do \
	  task=$${entry%%:*}; label=$${entry#*:}; \
	  if grep -q "failed assertion .*[.]$$label at" $(FORMAL_BUILD_DIR)/$$task/logfile.txt; then \
	    echo "fails as planted: $$task ($$label)"; \
	  else \
	    echo "FAIL $$task: $$label did not fail"; status=1; \
	  fi; \
	done; \
	exit $$status

# sby exits nonzero on a failed, undecided or timed-out task, and on a planted fault that passes
formal-drain:
	rm -rf $(FORMAL_BUILD_DIR)/drain $(FORMAL_BUILD_DIR)/drain_* $(FORMAL_BUILD_DIR)/drain.log
	mkdir -p $(FORMAL_BUILD_DIR)
	cd $(FORMAL_SOURCE_DIR) && $(SBY) -f -j $(FORMAL_JOBS) --prefix $(abspath $(FORMAL_BUILD_DIR))/drain \
	  queue_drain.sby $(FORMAL_DRAIN_TASKS) > $(abspath $(FORMAL_BUILD_DIR))/drain.log 2>&1 \
	  || { grep -E "summary|DONE|ERROR" $(abspath $(FORMAL_BUILD_DIR))/drain.log; exit 1; }
	grep -E "DONE|Elapsed clock" $(FORMAL_BUILD_DIR)/drain.log

formal-bound:
	rm -rf $(FORMAL_BUILD_DIR)/bound $(FORMAL_BUILD_DIR)/bound_* $(FORMAL_BUILD_DIR)/bound.log
	mkdir -p $(FORMAL_BUILD_DIR)
	cd $(FORMAL_SOURCE_DIR) && $(SBY) -f -j $(FORMAL_JOBS) --prefix $(abspath $(FORMAL_BUILD_DIR))/bound \
	  queue_bound.sby $(FORMAL_BOUND_TASKS) > $(abspath $(FORMAL_BUILD_DIR))/bound.log 2>&1 \
	  || { grep -E "summary|DONE|ERROR" $(abspath $(FORMAL_BUILD_DIR))/bound.log; exit 1; }
	grep -E "DONE|Elapsed clock" $(FORMAL_BUILD_DIR)/bound.log
