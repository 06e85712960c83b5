# the README's test command; the steps run in two lanes side by side, each lane in order, and the last
# line counts them
# A lane holds the steps that build what its later steps read, so that no two makes build one file.
# A partition's equivalence step reads the database that the placement step before it writes.
# The queue occupancy proof took 1,330 s of the 1,660 s that CI took on 4 cores with it, so it runs
# with the own checks of make signoff and make release instead.
CI_LANE_1 := mutants-top bench-top bench-table bench-d0 place-table-d0 equiv-table-d0 early-d0-synth
CI_LANE_2 := bench-b1 bench-c1 place-table equiv-table early-table early-table-c0-synth \
  early-top-synth early-b1-synth early-c0-synth early-c1-synth bench-1080 early-table-1080-synth early-1080-synth
CI_LOG := $(BUILD)/ci

# $(call ci_lane,NUMBER)
define ci_lane
	for step in $(CI_LANE_$(1)); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_LOG)/$$step.log 2>&1; then \
	    echo "pass $$step ($$(( $$(date +%s) - start )) s, lane $(1))"; \
	    grep -E '^(SIGNOFF|PASS|wns|tns|Verdict)' $(CI_LOG)/$$step.log | tail -n 4 | sed 's/^/  /'; \
	  else \
	    echo "FAIL $$step ($$(( $$(date +%s) - start )) s, lane $(1))"; \
	    tail -n 40 $(CI_LOG)/$$step.log | sed 's/^/  /'; \
	  fi; \
	done > $(CI_LOG)/lane$(1).txt
endef

.PHONY: ci
ci:
	@mkdir -p $(CI_LOG)
	@start=$$(date +%s); \
	( $(call ci_lane,1) ) & \
	( $(call ci_lane,2) ) & \
	wait; \
	cat $(CI_LOG)/lane1.txt $(CI_LOG)/lane2.txt; \
	passed=$$(grep -c '^pass ' $(CI_LOG)/lane1.txt $(CI_LOG)/lane2.txt | awk -F: '{ sum += $$2 } END { print sum }'); \
	failed=$$(grep -c '^FAIL ' $(CI_LOG)/lane1.txt $(CI_LOG)/lane2.txt | awk -F: '{ sum += $$2 } END { print sum }'); \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_LANE_1) $(CI_LANE_2))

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

# C1's bench and coverage on its patched copy of the RTL, model and bench
.PHONY: ci-bench-c1
ci-bench-c1:
	$(MAKE) --no-print-directory c1-src
	signoff run signoff/bpu_c1.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/ci.bpu_c1.bench

# the grade's bench on its copy of the RTL, model and bench
.PHONY: ci-bench-1080
ci-bench-1080:
	$(MAKE) --no-print-directory src-1080
	signoff run signoff/bpu_1080.toml --only lock,design,bench --out $(BUILD)/signoff/ci.bpu_1080.bench

ci-mutants-top:
	signoff run signoff/bpu.toml --only mutants --out $(BUILD)/signoff/ci.bpu.mutants


# the partition through placement, held to its constraints, floorplan and scan targets
.PHONY: ci-place-table ci-equiv-table ci-early-table ci-early-top-synth ci-early-b1-synth
ci-place-table: check-table

# the netlist of the placed database, with the scan swap, the chain and the repair, against the RTL
ci-equiv-table:
	$(TABLE_PLACED_EQUIVALENCE)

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

# C0's levels read the released partition's and B1's synthesized netlists, and C1 its own
.PHONY: ci-early-table-c0-synth ci-early-c0-synth ci-early-c1-synth
ci-early-table-c0-synth: $(TABLE_NETLIST)
	signoff run signoff/bpu_table_c0.toml --early $(TABLE_NETLIST) --out $(BUILD)/signoff/ci.bpu_table_c0.early

ci-early-c0-synth: $(B1_NETLIST)
	signoff run signoff/bpu_c0.toml --early $(B1_NETLIST) --out $(BUILD)/signoff/ci.bpu_c0.early

ci-early-c1-synth: $(C1_NETLIST)
	signoff run signoff/bpu_c1.toml --early $(C1_NETLIST) --out $(BUILD)/signoff/ci.bpu_c1.early

# D0's bench and coverage on its patched copy; its mutants run in make signoff and make release
.PHONY: ci-bench-d0
ci-bench-d0:
	$(MAKE) --no-print-directory d0-src
	signoff run signoff/bpu_table_d0.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/ci.bpu_table_d0.bench

# D0's partition through placement, held to its constraints and to its own floorplan and scan targets,
# with the early run on that placement. The placed DEF goes to a folder of its own, apart from the
# flow's results.
CI_TABLE_D0_CHECKS := $(TABLE_D0_DIR)/checks
CI_TABLE_D0_DEF := $(CI_TABLE_D0_CHECKS)/placed.def

.PHONY: ci-place-table-d0 ci-equiv-table-d0
ci-place-table-d0: place-table-d0
	mkdir -p $(CI_TABLE_D0_CHECKS)
	TABLE_CHECK_DB=$(TABLE_D0_RESULTS)/3_place.odb TABLE_CHECK_DEF=$(CI_TABLE_D0_DEF) TABLE_SDC_FILE=$(TABLE_D0_SDC) \
	  $(call TABLE_D0_ROUTER_SCRIPT,flow/scripts/bpu_table_check.tcl) > $(CI_TABLE_D0_CHECKS)/placed.log 2>&1 || \
	  (grep -E 'FAIL|Error' $(CI_TABLE_D0_CHECKS)/placed.log; exit 1)
	grep -E '^(wns|tns)' $(CI_TABLE_D0_CHECKS)/placed.log
	CHECK_FLOORPLAN_STAGE=placed CHECK_FLOORPLAN_DEF=$(CI_TABLE_D0_DEF) CHECK_FLOORPLAN_CONFIG=flow/bpu_table_d0/config.mk \
	  openroad -exit -no_init tests/check_floorplan.tcl
	signoff run signoff/bpu_table_d0.toml --early $(CI_TABLE_D0_DEF) --out $(BUILD)/signoff/ci.bpu_table_d0.early

# the netlist of D0's placed database against the D0 copy of the RTL
ci-equiv-table-d0: d0-src
	$(TABLE_D0_PLACED_EQUIVALENCE)

# D0's top is not placed in CI. Its hub is synthesized in a folder of CI's own, on the D0 partition's
# views where they are built and with the partitions as black boxes where not.
CI_D0_SYNTH_DIR := $(abspath $(BUILD))/ci/synth_d0
CI_D0_NETLIST := $(CI_D0_SYNTH_DIR)/bpu.v

.PHONY: ci-early-d0-synth
ci-early-d0-synth: d0-src
	mkdir -p $(CI_D0_SYNTH_DIR)
	rm -f $(CI_D0_SYNTH_DIR)/run.json
	$(call TOP_D0_SYNTHESIZE,$(CI_D0_SYNTH_DIR),$(wildcard $(TOP_D0_TABLE_LIB)),$(TOP_D0_SDC),$(TOP_D0_RTL)) \
	  > $(CI_D0_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(CI_D0_SYNTH_DIR)/synth.log; exit 1)
	signoff run signoff/bpu_d0.toml --early $(CI_D0_NETLIST) --out $(BUILD)/signoff/ci.bpu_d0.early
