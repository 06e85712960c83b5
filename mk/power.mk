# Power on one basis for every revision: the workload run of the revision's own bench from 0 to
# 5256 ns, the typical corner, functional mode, and table 0 for a partition. Up to 5256 ns the run is
# the sustained workload that every bench shares; the B1 and C1 benches then go on with tables
# disabled, where B1 and C1 differ in function.
POWER_TO_NS := 5256
POWER_DIR := $(abspath $(BUILD))/power
POWER_TABLES := 0 1 2 3 4 5

# $(call power_config,CONFIG,DESIGN,REPORT,OUT): a copy of a released configuration on the basis, with
# its design file and its partition's report replaced where given
power_config = mkdir -p $(POWER_DIR) && \
  sed -e '$(if $(2),s|^design = .*|design = "$(2)"|)' \
      -e '$(if $(3),s|^report = .*|report = "$(3)"|)' $(1) > $(4) && \
  if grep -q '^\[power\]' $(4); then \
    sed -i 's/^\[power\]$$/[power]\nto_ns = $(POWER_TO_NS)/' $(4); \
  else \
    printf '\n[power]\nto_ns = $(POWER_TO_NS)\n' >> $(4); \
  fi && \
  signoff validate $(4) > /dev/null

# $(call power_partition,RUN,CONFIG): the top counts each partition copy at that partition run's figure.
# A run of the power check alone is not taken as the partition's own run, so the figure is stated.
power_partition = figure=$$(sed -n 's/.*"power_mw": \([0-9.]*\).*/\1/p' $(abspath $(BUILD))/signoff/power.$(1)/report.json | head -n 1); \
  test -n "$$figure" && sed -i "s/^to_ns = $(POWER_TO_NS)$$/&\nmacro_mw.bpu_table = $$figure/" $(2) && \
  grep -q '^macro_mw.bpu_table = ' $(2) && signoff validate $(2) > /dev/null

# $(call power_run,CONFIG,NAME); a power run is light, and two cores leave the rest to the sign-offs beside it
POWER_RUN_FLAGS ?= -j 2
power_run = signoff run $(1) --only power $(POWER_RUN_FLAGS) --out $(abspath $(BUILD))/signoff/power.$(2) > $(POWER_DIR)/$(2).log 2>&1; \
  grep -E '^(PASS|FAIL)  power|^figures|activity is counted' $(POWER_DIR)/$(2).log; \
  grep -q '^PASS  power' $(POWER_DIR)/$(2).log

# B1: run G's partition under the B1 bench, each table in turn, and the B1 top on table 0's figure.
# C1: C0's partition under the C1 bench, and the C1 top. A run that passed leaves a stamp.
.PHONY: power-basis power-basis-b1 power-basis-c1 power-tables
power-basis: power-basis-b1 power-basis-c1
power-basis-b1: $(POWER_DIR)/top_b1.passed
power-basis-c1: $(POWER_DIR)/top_c1.passed
power-tables: $(foreach n,$(POWER_TABLES),$(POWER_DIR)/table$(n)_b1.passed $(POWER_DIR)/table$(n)_c1.passed)

$(POWER_DIR)/top_b1.passed: $(POWER_DIR)/table0_b1.passed $(B1_RESULTS)/6_final.def
	$(call power_config,signoff/bpu_b1.toml,,build/signoff/power.table0_b1/report.json,$(POWER_DIR)/top_b1.toml)
	$(call power_partition,table0_b1,$(POWER_DIR)/top_b1.toml)
	$(call power_run,$(POWER_DIR)/top_b1.toml,top_b1)
	touch $@

$(POWER_DIR)/top_c1.passed: $(POWER_DIR)/table0_c1.passed $(C1_RESULTS)/6_final.def
	$(call power_config,signoff/bpu_c1.toml,,build/signoff/power.table0_c1/report.json,$(POWER_DIR)/top_c1.toml)
	$(call power_partition,table0_c1,$(POWER_DIR)/top_c1.toml)
	$(call power_run,$(POWER_DIR)/top_c1.toml,top_c1)
	touch $@

$(POWER_DIR)/table%_b1.passed: designs/bpu_table_b1.json $(TABLE_RESULTS)/6_final.def | b1-src
	mkdir -p $(POWER_DIR)
	sed 's/"dut.u_table0"/"dut.u_table$*"/' designs/bpu_table_b1.json > $(POWER_DIR)/table$*_b1.json
	$(call power_config,signoff/bpu_table.toml,$(POWER_DIR)/table$*_b1.json,,$(POWER_DIR)/table$*_b1.toml)
	$(call power_run,$(POWER_DIR)/table$*_b1.toml,table$*_b1)
	touch $@

$(POWER_DIR)/table%_c1.passed: designs/bpu_table_c1.json $(TABLE_C0_RESULTS)/6_final.def | c1-src
	mkdir -p $(POWER_DIR)
	sed 's/"dut.u_table0"/"dut.u_table$*"/' designs/bpu_table_c1.json > $(POWER_DIR)/table$*_c1.json
	$(call power_config,signoff/bpu_table_c0.toml,$(POWER_DIR)/table$*_c1.json,,$(POWER_DIR)/table$*_c1.toml)
	$(call power_run,$(POWER_DIR)/table$*_c1.toml,table$*_c1)
	touch $@

# D0: the partition, each table in turn, and the top, whose configurations hold the basis in their locked
# limits. Both configurations must measure table 0 and state no figure for bpu_table, so that the top
# counts the partition's own sign-off run; make power-basis-d0-case shows the check failing.
D0_PARTITION_RUN := $(abspath $(BUILD))/signoff/bpu_table_d0/report.json
D0_PARTITION_RUN_NAME := build/signoff/bpu_table_d0/report.json

.PHONY: power-basis-d0 power-basis-d0-case power-tables-d0 power-top-d0 power-table
power-basis-d0:
	python3 tests/power_basis.py table signoff/bpu_table_d0.toml
	python3 tests/power_basis.py top signoff/bpu_d0.toml $(D0_PARTITION_RUN_NAME)

power-tables-d0: $(foreach n,$(POWER_TABLES),$(POWER_DIR)/table$(n)_d0.passed)

$(POWER_DIR)/table%_d0.passed: designs/bpu_table_d0.json signoff/bpu_table_d0.toml signoff/bpu_table_d0.limits.toml \
    $(TABLE_D0_SPARE_RESULTS)/6_final.def | d0-src
	python3 tests/power_basis.py table signoff/bpu_table_d0.toml
	mkdir -p $(POWER_DIR)
	sed 's/"dut.u_table0"/"dut.u_table$*"/' designs/bpu_table_d0.json > $(POWER_DIR)/table$*_d0.json
	sed 's|^design = .*|design = "$(POWER_DIR)/table$*_d0.json"|' signoff/bpu_table_d0.toml > $(POWER_DIR)/table$*_d0.toml
	grep -q '"dut.u_table$*"' $(POWER_DIR)/table$*_d0.json && signoff validate $(POWER_DIR)/table$*_d0.toml > /dev/null
	$(call power_run,$(POWER_DIR)/table$*_d0.toml,table$*_d0)
	touch $@

# The top's run counts each copy at the partition's whole sign-off run, which must be table 0's layout
# and figure on the basis; a top that counted them at nothing would leave the hub's part negative.
power-top-d0: $(POWER_DIR)/top_d0.passed

$(POWER_DIR)/top_d0.passed: $(POWER_DIR)/table0_d0.passed designs/bpu_d0.json signoff/bpu_d0.toml signoff/bpu_d0.limits.toml \
    $(TOP_D0_RESULTS)/6_final.def | d0-src
	python3 tests/power_basis.py top signoff/bpu_d0.toml $(D0_PARTITION_RUN_NAME)
	@test -f $(D0_PARTITION_RUN) || { echo "power-top-d0: no sign-off run of the partition, $(D0_PARTITION_RUN)"; exit 1; }
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] not in ("PASS", "OPEN", "FAIL"))' $(D0_PARTITION_RUN) || \
	  { echo "power-top-d0: $(D0_PARTITION_RUN) is not a whole run"; exit 1; }
	@partition=$$(tclsh tests/power_split.tcl --figure $(dir $(D0_PARTITION_RUN)) power_mw) && \
	  table0=$$(tclsh tests/power_split.tcl --figure $(abspath $(BUILD))/signoff/power.table0_d0 power_mw) && \
	  echo "partition run $$partition mW, table 0 on the basis $$table0 mW" && \
	  awk -v run=$$partition -v basis=$$table0 'BEGIN { exit !(run - basis < 0.001 && basis - run < 0.001) }' || \
	  { echo "power-top-d0: the partition run that the top counts is not table 0 on the basis"; exit 1; }
	$(call power_run,signoff/bpu_d0.toml,top_d0)
	@top=$$(tclsh tests/power_split.tcl --figure $(abspath $(BUILD))/signoff/power.top_d0 power_mw) && \
	  table0=$$(tclsh tests/power_split.tcl --figure $(abspath $(BUILD))/signoff/power.table0_d0 power_mw) && \
	  awk -v top=$$top -v table0=$$table0 'BEGIN { printf "top %.3f mW, hub %.3f mW over six partitions of %.3f mW\n", top, top - 6 * table0, table0; exit !(top - 6 * table0 > 0) }' || \
	  { echo "power-top-d0: the top does not count its six partitions"; exit 1; }
	touch $@

# A D0 configuration that states a figure for bpu_table, or measures another table, must fail.
POWER_CASE_DIR := $(POWER_DIR)/case_d0

power-basis-d0-case:
	rm -rf $(POWER_CASE_DIR)
	mkdir -p $(POWER_CASE_DIR)
	printf '\n[power]\nmacro_mw.bpu_table = 21.23\n' | cat signoff/bpu_table_d0.toml - > $(POWER_CASE_DIR)/table_stated.toml
	sed 's/^\[power\]$$/&\nmacro_mw.bpu_table = 21.23/' signoff/bpu_d0.toml > $(POWER_CASE_DIR)/top_stated.toml
	sed 's/"dut.u_table0"/"dut.u_table1"/' designs/bpu_table_d0.json > $(POWER_CASE_DIR)/table1.json
	sed 's|^design = .*|design = "$(POWER_CASE_DIR)/table1.json"|' signoff/bpu_table_d0.toml > $(POWER_CASE_DIR)/table1.toml
	@for case in table:table_stated top:top_stated table:table1; do \
	  level=$${case%%:*}; name=$${case#*:}; \
	  if python3 tests/power_basis.py $$level $(POWER_CASE_DIR)/$$name.toml $(D0_PARTITION_RUN_NAME) > $(POWER_CASE_DIR)/$$name.log 2>&1; then \
	    echo "power-basis-d0-case: the $$name configuration passed"; exit 1; \
	  fi; \
	  cat $(POWER_CASE_DIR)/$$name.log; \
	done
	@for name in table_stated top_stated; do \
	  grep -qx "FAIL $(POWER_CASE_DIR)/$$name.toml states macro_mw.bpu_table = 21.23" $(POWER_CASE_DIR)/$$name.log && \
	    test $$(grep -c '^FAIL' $(POWER_CASE_DIR)/$$name.log) -eq 1 || \
	    { echo "power-basis-d0-case: $$name failed, but not on the stated figure alone"; exit 1; }; \
	done
	@grep -qx 'FAIL $(POWER_CASE_DIR)/table1.json measures the bench instance dut.u_table1, not dut.u_table0' $(POWER_CASE_DIR)/table1.log && \
	  test $$(grep -c '^FAIL' $(POWER_CASE_DIR)/table1.log) -eq 1 || \
	  { echo "power-basis-d0-case: table1 failed, but not on the instance alone"; exit 1; }
	@echo "power-basis-d0-case: the check fails on a stated partition figure and on another table, as it must"

# every table, the top and the hub's part of B1, C1 and D0 side by side, from the runs above, which
# are made first where missing
power-table: power-tables power-basis power-tables-d0 power-top-d0
	mkdir -p $(POWER_DIR)
	tclsh tests/power_compare.tcl figures $(abspath $(BUILD))/signoff b1 c1 d0 > $(POWER_DIR)/table.txt; \
	  status=$$?; cat $(POWER_DIR)/table.txt; exit $$status
