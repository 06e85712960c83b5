# the README's test command; every step runs, and the last line counts them
CI_STEPS := bench-top bench-table bench-b1 bench-1080 mutants-top formal place-table equiv-table early-table early-top-synth \
  early-b1-synth early-table-1080-synth early-1080-synth
CI_LOG := $(BUILD)/ci

.PHONY: ci
ci:
	@mkdir -p $(CI_LOG)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_LOG)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass $$step ($$(( $$(date +%s) - start )) s)"; \
	    grep -E '^(SIGNOFF|PASS|wns|tns|Verdict)' $(CI_LOG)/$$step.log | tail -n 4 | sed 's/^/  /'; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; \
	    tail -n 40 $(CI_LOG)/$$step.log | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# function: design rules, the bench on the RTL, coverage (from RTL freeze on) and mutants
.PHONY: ci-bench-top ci-bench-table ci-bench-b1 ci-mutants-top
ci-bench-top:
	signoff run signoff/bpu.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/ci.bpu.bench

ci-bench-table:
	signoff run signoff/bpu_table.toml --only lock,design,bench --out $(BUILD)/signoff/ci.bpu_table.bench

# B1's bench and coverage on its patched copy of the RTL, model and bench
ci-bench-b1:
	$(MAKE) --no-print-directory b1-src
	signoff run signoff/bpu_b1.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/ci.bpu_b1.bench

# the grade's bench on its copy of the RTL, model and bench
.PHONY: ci-bench-1080
ci-bench-1080:
	$(MAKE) --no-print-directory src-1080
	signoff run signoff/bpu_1080.toml --only lock,design,bench --out $(BUILD)/signoff/ci.bpu_1080.bench

ci-mutants-top:
	signoff run signoff/bpu.toml --only mutants --out $(BUILD)/signoff/ci.bpu.mutants

# the queue occupancy proof and its planted faults
.PHONY: ci-formal
ci-formal: formal

# the partition through placement, held to its constraints, floorplan and scan targets
.PHONY: ci-place-table ci-equiv-table ci-early-table ci-early-top-synth ci-early-b1-synth
ci-place-table: check-table

ci-equiv-table: equiv-table

ci-early-table: early-table

# the top is not placed in CI, so its early run reads the synthesized netlist
ci-early-top-synth: $(TOP_NETLIST)
	signoff run signoff/bpu.toml --early $(TOP_NETLIST) --out $(BUILD)/signoff/ci.bpu.early

ci-early-b1-synth: $(B1_NETLIST)
	signoff run signoff/bpu_b1.toml --early $(B1_NETLIST) --out $(BUILD)/signoff/ci.bpu_b1.early

# The grade's levels are not placed in CI either. Its hub is synthesized in a folder of CI's own, on the
# grade's partition views where they are built and with the partitions as black boxes where not, as
# the released top is.
CI_GRADE_SYNTH_DIR := $(abspath $(BUILD))/ci/synth_1080
CI_GRADE_NETLIST := $(CI_GRADE_SYNTH_DIR)/bpu.v

.PHONY: ci-early-table-1080-synth ci-early-1080-synth
ci-early-table-1080-synth: $(TABLE1080_NETLIST)
	signoff run signoff/bpu_table_1080.toml --early $(TABLE1080_NETLIST) --out $(BUILD)/signoff/ci.bpu_table_1080.early

ci-early-1080-synth: src-1080
	mkdir -p $(CI_GRADE_SYNTH_DIR)
	rm -f $(CI_GRADE_SYNTH_DIR)/run.json
	$(call TOP1080_SYNTHESIZE,$(CI_GRADE_SYNTH_DIR),$(wildcard $(TOP1080_TABLE_LIB)),$(TOP1080_SDC),$(GRADE_RTL)) \
	  > $(CI_GRADE_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(CI_GRADE_SYNTH_DIR)/synth.log; exit 1)
	signoff run signoff/bpu_1080.toml --early $(CI_GRADE_NETLIST) --out $(BUILD)/signoff/ci.bpu_1080.early
