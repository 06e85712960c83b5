TARGETS_DIR := $(abspath $(BUILD))/targets
TARGETS_SHOW = grep -v -E '^(\[(INFO|WARNING)|Warning|OpenROAD|Features|This program|Components)' $(1)
TARGETS_CORNERS := slow fast

# the top's stage: the final layout, or 3_place while the top is not routed
TOP_TARGETS_STAGE ?= 6_final
TOP_TARGETS_DEF ?= $(TOP_RESULTS)/$(TOP_TARGETS_STAGE).def

# utilization, channels, SLVT share, pin sides and layers of one level
.PHONY: check-targets-table check-targets-top
check-targets-table: $(TABLE_RESULTS)/6_final.def
	mkdir -p $(TARGETS_DIR)
	CHECK_TARGETS_DEF=$< openroad -exit -no_init tests/check_targets.tcl > $(TARGETS_DIR)/targets_table.log 2>&1; \
	  status=$$?; $(call TARGETS_SHOW,$(TARGETS_DIR)/targets_table.log); exit $$status

check-targets-top: $(TOP_TARGETS_DEF)
	mkdir -p $(TARGETS_DIR)
	CHECK_TARGETS_DEF=$< CHECK_TARGETS_STAGE=$(if $(filter 6_final,$(TOP_TARGETS_STAGE)),final,placed) \
	  CHECK_TARGETS_TABLE_LEF=$(TOP_TABLE_VIEWS)/bpu_table.lef \
	  openroad -exit -no_init tests/check_targets.tcl > $(TARGETS_DIR)/targets_top.log 2>&1; \
	  status=$$?; $(call TARGETS_SHOW,$(TARGETS_DIR)/targets_top.log); exit $$status

# B0's final layout, with the update bus held to the middle third of the south edge
.PHONY: check-targets-b0
check-targets-b0: $(B0_RESULTS)/6_final.def
	mkdir -p $(TARGETS_DIR)
	CHECK_TARGETS_DEF=$< CHECK_TARGETS_UPDATE_EDGE=south CHECK_TARGETS_TABLE_LEF=$(TOP_TABLE_VIEWS)/bpu_table.lef \
	  openroad -exit -no_init tests/check_targets.tcl > $(TARGETS_DIR)/targets_b0.log 2>&1; \
	  status=$$?; $(call TARGETS_SHOW,$(TARGETS_DIR)/targets_b0.log); exit $$status

# B1's final layout, with the update bus where B0 put it
.PHONY: check-targets-b1
check-targets-b1: $(B1_RESULTS)/6_final.def
	mkdir -p $(TARGETS_DIR)
	CHECK_TARGETS_DEF=$< CHECK_TARGETS_UPDATE_EDGE=south CHECK_TARGETS_TABLE_LEF=$(TOP_TABLE_VIEWS)/bpu_table.lef \
	  openroad -exit -no_init tests/check_targets.tcl > $(TARGETS_DIR)/targets_b1.log 2>&1; \
	  status=$$?; $(call TARGETS_SHOW,$(TARGETS_DIR)/targets_b1.log); exit $$status

# clock insertion, skew, port registers, banks and clock-path slew of a routed level, each corner and
# mode in a session of its own; the shift mode is checked only where its constraints limit the slew
CLOCKS_MODES := func shift

# $(call check_clocks,NAME,DEF,FUNC_SDC,SHIFT_SDC,TABLE_VIEWS)
define check_clocks
	mkdir -p $(TARGETS_DIR)
	failed=0; \
	for corner in $(TARGETS_CORNERS); do \
	  for mode in $(CLOCKS_MODES); do \
	    sdc=$$( [ $$mode = func ] && echo $(3) || echo $(4) ); \
	    log=$(TARGETS_DIR)/clocks_$(1)_$$corner$$( [ $$mode = shift ] && echo _shift ).log; \
	    CHECK_CLOCKS_CORNER=$$corner CHECK_CLOCKS_MODE=$$mode CHECK_CLOCKS_DEF=$(2) CHECK_CLOCKS_SDC=$$sdc \
	      CHECK_CLOCKS_SPEF=$(TARGETS_DIR)/$(1).spef $(if $(5),CHECK_CLOCKS_TABLE_VIEWS=$(5)) \
	      openroad -exit -no_init tests/check_clocks.tcl > $$log 2>&1 || failed=1; \
	    $(call TARGETS_SHOW,$$log); \
	  done; \
	done; \
	exit $$failed
endef

.PHONY: check-clocks-table check-clocks-top
check-clocks-table: $(TABLE_RESULTS)/6_final.def
	$(call check_clocks,table,$<,constraints/bpu_table_func.sdc,constraints/bpu_table_shift.sdc)

check-clocks-top: $(TOP_RESULTS)/6_final.def
	$(call check_clocks,top,$<,constraints/bpu_func.sdc,constraints/bpu_shift.sdc,$(TOP_TABLE_VIEWS))

# B1's clock trees with the TBL_DIS registers on their leaf, against the same limits as A0's
.PHONY: check-clocks-b1
check-clocks-b1: $(B1_RESULTS)/6_final.def
	$(call check_clocks,b1,$<,constraints/bpu_func_b0.sdc,constraints/bpu_shift_b0.sdc,$(TOP_TABLE_VIEWS))

# The slew check must fail on constraints that limit the clock path far below the tree's slew: the
# partition's, with tests/cases/clock_slew_limit.sdc appended.
.PHONY: check-clocks-case
check-clocks-case: $(TABLE_RESULTS)/6_final.def
	mkdir -p $(TARGETS_DIR)/clocks_case
	cat constraints/bpu_table_func.sdc tests/cases/clock_slew_limit.sdc > $(TARGETS_DIR)/clocks_case/bpu_table_func.sdc
	@if CHECK_CLOCKS_CORNER=slow CHECK_CLOCKS_DEF=$< CHECK_CLOCKS_SDC=$(TARGETS_DIR)/clocks_case/bpu_table_func.sdc \
	  CHECK_CLOCKS_SPEF=$(TARGETS_DIR)/clocks_case/bpu_table.spef \
	  openroad -exit -no_init tests/check_clocks.tcl > $(TARGETS_DIR)/clocks_case/slow.log 2>&1; then \
	  echo "check-clocks-case: the clock check passed a tree over its slew limit"; exit 1; \
	fi
	@grep -E '^(clock slew|  worst|clocks of)' $(TARGETS_DIR)/clocks_case/slow.log
	@grep -q '^clock slew clk .* FAIL$$' $(TARGETS_DIR)/clocks_case/slow.log && grep -q ': 1 missed$$' $(TARGETS_DIR)/clocks_case/slow.log || \
	  { echo "check-clocks-case: the check failed, but not on the slew alone"; exit 1; }
	@echo "check-clocks-case: the clock check fails on a slew limit that the tree misses, as it must"

# timing across the hierarchy: a revision's top netlist and parasitics with each partition's under its
# instance, in both modes at both corners, one session each, the four side by side
FLAT_MODES := func shift
FLAT_TABLE = FLAT_TABLE_NETLIST=$(TABLE_RESULTS)/6_final.v FLAT_TABLE_SPEF=$(TABLE_RESULTS)/6_final.spef
FLAT_TABLE_FILES := $(TABLE_RESULTS)/6_final.v $(TABLE_RESULTS)/6_final.spef
FLAT_A0 = FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef
FLAT_B0 = FLAT_TOP_NETLIST=$(B0_RESULTS)/6_final.v FLAT_TOP_SPEF=$(B0_RESULTS)/6_final.spef
FLAT_B1 = FLAT_TOP_NETLIST=$(B1_RESULTS)/6_final.v FLAT_TOP_SPEF=$(B1_RESULTS)/6_final.spef

# $(call flat_timing,NAME,TOP,FUNC_SDC,SHIFT_SDC,SETTINGS)
# A run passes on its exit status and its own pass line, so that a session cut short never passes.
define flat_timing
	mkdir -p $(TARGETS_DIR)
	@for mode in $(FLAT_MODES); do \
	  sdc=$$( [ $$mode = func ] && echo $(3) || echo $(4) ); \
	  for corner in $(TARGETS_CORNERS); do \
	    log=$(TARGETS_DIR)/flat_$(1)_$${mode}_$$corner.log; \
	    rm -f $$log.status; \
	    ( FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TOP=$(2) FLAT_SDC=$$sdc $(FLAT_TABLE) $(5) \
	      sta -no_splash -exit tests/flat_timing.tcl > $$log 2>&1; echo $$? > $$log.status ) & \
	  done; \
	done; \
	wait; \
	failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(TARGETS_CORNERS); do \
	    log=$(TARGETS_DIR)/flat_$(1)_$${mode}_$$corner.log; \
	    { test "$$(cat $$log.status 2> /dev/null)" = 0 && grep -q ': PASS$$' $$log; } || failed=1; \
	    echo "$(1) $$mode $$corner:"; \
	    grep -E '^(parasitics|setup wns|hold wns|flat timing)' $$log | sed 's/^/  /'; \
	  done; \
	done; \
	exit $$failed
endef

.PHONY: flat-timing flat-timing-b0 flat-timing-b1 flat-timing-table
flat-timing: $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(FLAT_TABLE_FILES)
	$(call flat_timing,a0,bpu,constraints/bpu_func.sdc,constraints/bpu_shift.sdc,$(FLAT_A0))

flat-timing-b0: $(B0_RESULTS)/6_final.v $(B0_RESULTS)/6_final.spef $(FLAT_TABLE_FILES)
	$(call flat_timing,b0,bpu,constraints/bpu_func_b0.sdc,constraints/bpu_shift_b0.sdc,$(FLAT_B0))

flat-timing-b1: $(B1_RESULTS)/6_final.v $(B1_RESULTS)/6_final.spef $(FLAT_TABLE_FILES)
	$(call flat_timing,b1,bpu,constraints/bpu_func_b0.sdc,constraints/bpu_shift_b0.sdc,$(FLAT_B1))

# the partition alone, through the same script
flat-timing-table: $(FLAT_TABLE_FILES)
	$(call flat_timing,table,bpu_table,constraints/bpu_table_func.sdc,constraints/bpu_table_shift.sdc)

# The script must fail on parasitics that are not the layout's: A0's netlist with B0's parasitics,
# whose repaired nets then have none.
.PHONY: flat-timing-case
flat-timing-case: $(TOP_RESULTS)/6_final.v $(B0_RESULTS)/6_final.spef $(FLAT_TABLE_FILES)
	mkdir -p $(TARGETS_DIR)
	@if FLAT_CORNER=slow FLAT_MODE=func FLAT_TOP=bpu FLAT_SDC=constraints/bpu_func.sdc $(FLAT_TABLE) \
	  FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(B0_RESULTS)/6_final.spef \
	  sta -no_splash -exit tests/flat_timing.tcl > $(TARGETS_DIR)/flat_case.log 2>&1; then \
	  echo "flat-timing-case: A0's netlist passed with B0's parasitics"; exit 1; \
	fi
	@grep -E '^(parasitics|flat timing)' $(TARGETS_DIR)/flat_case.log
	@grep -q '^flat timing: loaded nets without parasitics' $(TARGETS_DIR)/flat_case.log || \
	  { echo "flat-timing-case: the run failed, but not on the parasitics"; exit 1; }
	@echo "flat-timing-case: the script fails on another layout's parasitics, as it must"

# the routed A0 top against the B0 budgets, with the sign-off run's parasitics
B0_SIGNOFF := $(BUILD)/signoff/bpu
.PHONY: b0-budgets
b0-budgets: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(BUILD)/b0
	for corner in slow fast; do \
	  spef=$(B0_SIGNOFF)/parasitics/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	  B0_CORNER=$$corner B0_WORK_DIR=$(BUILD)/b0 B0_DATABASE=$(TOP_RESULTS)/6_final.odb B0_SPEF=$$spef \
	    B0_TABLE_VIEWS=$(TABLE_VIEWS_DIR) $(call TOP_ROUTER_SCRIPT,tests/b0_budgets.tcl) > $(BUILD)/b0/$$corner.log 2>&1 || { tail -20 $(BUILD)/b0/$$corner.log; exit 1; }; \
	  grep '^b0 ' $(BUILD)/b0/$$corner.log; \
	done
