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

# $(call power_run,CONFIG,NAME)
power_run = signoff run $(1) --only power --out $(abspath $(BUILD))/signoff/power.$(2) > $(POWER_DIR)/$(2).log 2>&1; \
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

# D0's trial partition, each table in turn; its configuration holds the basis already
.PHONY: power-tables-d0
power-tables-d0: $(foreach n,$(POWER_TABLES),$(POWER_DIR)/table$(n)_d0.passed)

$(POWER_DIR)/table%_d0.passed: designs/bpu_table_d0.json signoff/bpu_table_d0.toml $(TABLE_D0_RESULTS)/6_final.def | d0-src
	mkdir -p $(POWER_DIR)
	sed 's/"dut.u_table0"/"dut.u_table$*"/' designs/bpu_table_d0.json > $(POWER_DIR)/table$*_d0.json
	sed 's|^design = .*|design = "$(POWER_DIR)/table$*_d0.json"|' signoff/bpu_table_d0.toml > $(POWER_DIR)/table$*_d0.toml
	grep -q '^to_ns = $(POWER_TO_NS)$$' $(POWER_DIR)/table$*_d0.toml && signoff validate $(POWER_DIR)/table$*_d0.toml > /dev/null
	$(call power_run,$(POWER_DIR)/table$*_d0.toml,table$*_d0)
	touch $@
