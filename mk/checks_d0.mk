# own checks of revision D0, as C1 has them, on the D0 partition and the D0 top, with the cases that show
# each check of D0's own failing; the cases of the scripts that C1 shares stand in C_CHECKS
D0_CHECKS := check-final-table-d0 check-targets-table-d0 check-placed-table-d0 check-floorplan-d0-case check-targets-d0 \
  check-clocks-table-d0 check-clocks-d0 check-clocks-d0-case flat-timing-table-d0 flat-timing-d0 flat-timing-d0-case \
  scan-flush-table-d0 scan-flush-d0 xcheck-d0 xcheck-table-d0 check-spares-table-d0 check-spares-d0 check-spares-d0-case \
  check-window-d0-cts check-window-d0 window-paths-d0 check-pin-list-d0 enables-table-d0 enables-d0 enables-d0-case \
  power-basis-d0 power-basis-d0-case power-tables-d0 power-top-d0 power-table power-split-d0

# The checks read layouts and never build them, so a missing one fails the check at once.
# $(call d0_inputs,TARGET,FILES)
d0_inputs = @for file in $(2); do test -f $$file || { echo "$(1): no $$file"; exit 1; }; done

# the partition as signed off and handed to the top, with its spares
D0_TABLE_RESULTS = $(TABLE_D0_SPARE_RESULTS)
D0_TABLE_DEF = $(D0_TABLE_RESULTS)/6_final.def
D0_TOP_DEF = $(TOP_D0_RESULTS)/6_final.def
D0_VIEWS = $(TOP_D0_TABLE_VIEWS)

# partition: 39 queue slots, 8 merge registers and 4 banks behind gates, one chain of 2,690 flops
D0_TABLE_GATES := 51
D0_TABLE_CHAIN := 2690
# top: 64 checkpoint IDs and the checkpoint macros' 8 ports behind gates; 384 hub flops on the clk chain
D0_TOP_GATES := 72
D0_HUB_GATED := 384
# spare groups of 14 cells, as many as 3% of each level's standard cells allow and at most C0's 30, as
# the ECO takes them
D0_TABLE_SPARE_GROUPS := share
D0_TOP_SPARE_GROUPS := share

# utilization, keep-outs, pins and the chain of the D0 partition, on its own outline
.PHONY: check-final-table-d0 check-targets-table-d0 check-placed-table-d0 check-floorplan-d0-case check-targets-d0
check-final-table-d0:
	$(call d0_inputs,$@,$(D0_TABLE_DEF))
	CHECK_FLOORPLAN_STAGE=final CHECK_FLOORPLAN_DEF=$(D0_TABLE_DEF) CHECK_FLOORPLAN_CONFIG=flow/bpu_table_d0/config.mk \
	  openroad -exit -no_init tests/check_floorplan.tcl

check-targets-table-d0:
	$(call d0_inputs,$@,$(D0_TABLE_DEF))
	mkdir -p $(TARGETS_DIR)
	CHECK_TARGETS_DEF=$(D0_TABLE_DEF) CHECK_TARGETS_FLOW_CONFIG=flow/bpu_table_d0/config.mk \
	  openroad -exit -no_init tests/check_targets.tcl > $(TARGETS_DIR)/targets_table_d0.log 2>&1; \
	  status=$$?; $(call TARGETS_SHOW,$(TARGETS_DIR)/targets_table_d0.log); exit $$status

# the placed partition, which must lie 1 to 5 points below the final 52%
check-placed-table-d0:
	$(call d0_inputs,$@,$(TABLE_D0_RESULTS)/3_place.odb)
	mkdir -p $(TABLE_D0_DIR)/checks
	STAGE=3_place RESULTS_DIR=$(TABLE_D0_RESULTS) DEF_FILE=$(TABLE_D0_DIR)/checks/3_place.def $(call TABLE_D0_ROUTER_SCRIPT,flow/bpu/write_def.tcl) \
	  > $(TABLE_D0_DIR)/checks/placed_def.log 2>&1 || (tail -n 5 $(TABLE_D0_DIR)/checks/placed_def.log; exit 1)
	CHECK_FLOORPLAN_STAGE=placed CHECK_FLOORPLAN_DEF=$(TABLE_D0_DIR)/checks/3_place.def CHECK_FLOORPLAN_CONFIG=flow/bpu_table_d0/config.mk \
	  openroad -exit -no_init tests/check_floorplan.tcl

# D0's layout read against the released partition's settings must fail on its outline and bank edges
check-floorplan-d0-case:
	$(call d0_inputs,$@,$(D0_TABLE_DEF))
	mkdir -p $(TARGETS_DIR)/floorplan_case
	@if CHECK_FLOORPLAN_STAGE=final CHECK_FLOORPLAN_DEF=$(D0_TABLE_DEF) CHECK_FLOORPLAN_CONFIG=flow/bpu_table/config.mk \
	  openroad -exit -no_init tests/check_floorplan.tcl > $(TARGETS_DIR)/floorplan_case/released_core.log 2>&1; then \
	  echo "check-floorplan-d0-case: D0's layout passed against the released core"; exit 1; \
	fi
	@grep -E '^(core|utilization|FAIL|floorplan)' $(TARGETS_DIR)/floorplan_case/released_core.log
	@grep -q '^FAIL die .* is not DIE_AREA of flow/bpu_table/config.mk$$' $(TARGETS_DIR)/floorplan_case/released_core.log && \
	  grep -q '^FAIL .* is not flush with the east or west edge$$' $(TARGETS_DIR)/floorplan_case/released_core.log || \
	  { echo "check-floorplan-d0-case: the check failed, but not on the outline and the bank edges"; exit 1; }
	@echo "check-floorplan-d0-case: D0's layout fails against the released core and bank edges, as it must"

# channels, SLVT share, layers and pin sides of the top, with the update bus where B1 has it
check-targets-d0:
	$(call d0_inputs,$@,$(D0_TOP_DEF) $(D0_VIEWS)/bpu_table.lef)
	mkdir -p $(TARGETS_DIR)
	CHECK_TARGETS_DEF=$(D0_TOP_DEF) CHECK_TARGETS_UPDATE_EDGE=south CHECK_TARGETS_TABLE_LEF=$(D0_VIEWS)/bpu_table.lef \
	  CHECK_TARGETS_FLOW_CONFIG=flow/bpu_d0/config.mk \
	  openroad -exit -no_init tests/check_targets.tcl > $(TARGETS_DIR)/targets_d0.log 2>&1; \
	  status=$$?; $(call TARGETS_SHOW,$(TARGETS_DIR)/targets_d0.log); exit $$status

# Clock insertion, skew, port registers, banks and clock-path slew, each corner and mode, under the
# constraints that the sign-off reads. Both modes are checked in full and need an arrival at every register.
.PHONY: check-clocks-table-d0 check-clocks-d0 check-clocks-d0-case
check-clocks-table-d0 check-clocks-d0 check-clocks-d0-case: export CHECK_CLOCKS_SHIFT = full

check-clocks-table-d0:
	$(call d0_inputs,$@,$(D0_TABLE_DEF))
	$(call check_clocks,table_d0,$(D0_TABLE_DEF),$(TABLE_D0_SDC),$(TABLE_D0_SHIFT_SDC))

check-clocks-d0:
	$(call d0_inputs,$@,$(D0_TOP_DEF) $(addprefix $(D0_VIEWS)/,bpu_table.lef bpu_table_slow.lib bpu_table_fast.lib))
	$(call check_clocks,d0,$(D0_TOP_DEF),$(TOP_D0_SDC),$(TOP_D0_SHIFT_SDC),$(D0_VIEWS))

# The shift constraints that hold scan_en at the port stop every gated clock in the timer, so the check must
# fail on the arrivals alone at both levels with them.
# $(call clocks_d0_case,NAME,DEF,SDC,VIEWS)
define clocks_d0_case
	@if CHECK_CLOCKS_CORNER=slow CHECK_CLOCKS_MODE=shift CHECK_CLOCKS_DEF=$(2) CHECK_CLOCKS_SDC=$(3) \
	  CHECK_CLOCKS_SPEF=$(TARGETS_DIR)/clocks_d0_case/$(1).spef $(if $(4),CHECK_CLOCKS_TABLE_VIEWS=$(4)) \
	  openroad -exit -no_init tests/check_clocks.tcl > $(TARGETS_DIR)/clocks_d0_case/$(1).log 2>&1; then \
	  echo "check-clocks-d0-case: the clock check of $(1) passed in shift with $(3)"; exit 1; \
	fi
	@grep -E '^(scan_en|arrivals|  such as|insertion|clocks of)' $(TARGETS_DIR)/clocks_d0_case/$(1).log
	@grep -q '^arrivals .* FAIL$$' $(TARGETS_DIR)/clocks_d0_case/$(1).log && grep -q ': 1 missed$$' $(TARGETS_DIR)/clocks_d0_case/$(1).log || \
	  { echo "check-clocks-d0-case: the check of $(1) failed, but not on the arrivals alone"; exit 1; }
endef

check-clocks-d0-case:
	$(call d0_inputs,$@,$(D0_TABLE_DEF) $(D0_TOP_DEF) $(addprefix $(D0_VIEWS)/,bpu_table.lef bpu_table_slow.lib))
	mkdir -p $(TARGETS_DIR)/clocks_d0_case
	$(call clocks_d0_case,table_d0,$(D0_TABLE_DEF),constraints/bpu_table_shift.sdc)
	$(call clocks_d0_case,d0,$(D0_TOP_DEF),constraints/bpu_shift_b0.sdc,$(D0_VIEWS))
	@echo "check-clocks-d0-case: the clock check fails on the gated registers with scan_en held at the port, as it must"

# Timing across the hierarchy, both modes at both corners, two sessions at a time. The shift mode holds
# the scan flops' SE pins in place of the port and fails on a register clock pin without an arrival.
# $(call flat_timing_d0,NAME,TOP,FUNC_SDC,SHIFT_SDC,SETTINGS)
define flat_timing_d0
	mkdir -p $(TARGETS_DIR)
	@for mode in $(FLAT_MODES); do \
	  sdc=$$( [ $$mode = func ] && echo $(3) || echo $(4) ); \
	  for corner in $(TARGETS_CORNERS); do \
	    log=$(TARGETS_DIR)/flat_$(1)_$${mode}_$$corner.log; \
	    rm -f $$log.status; \
	    ( FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TOP=$(2) FLAT_SDC=$$sdc FLAT_EVERY_CLOCK_PIN=1 $(5) \
	      sta -no_splash -exit tests/flat_timing.tcl > $$log 2>&1; echo $$? > $$log.status ) & \
	  done; \
	  wait; \
	done; \
	failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(TARGETS_CORNERS); do \
	    log=$(TARGETS_DIR)/flat_$(1)_$${mode}_$$corner.log; \
	    { test "$$(cat $$log.status 2> /dev/null)" = 0 && grep -q ': PASS$$' $$log; } || failed=1; \
	    echo "$(1) $$mode $$corner:"; \
	    grep -E '^(parasitics|scan_en|clock pins|setup wns|hold wns|flat timing)' $$log | sed 's/^/  /'; \
	  done; \
	done; \
	exit $$failed
endef

D0_FLAT_TABLE = FLAT_TABLE_NETLIST=$(D0_TABLE_RESULTS)/6_final.v FLAT_TABLE_SPEF=$(D0_TABLE_RESULTS)/6_final.spef
D0_FLAT_TOP = FLAT_TABLE_NETLIST=$(D0_VIEWS)/bpu_table.v FLAT_TABLE_SPEF=$(D0_VIEWS)/bpu_table.spef \
  FLAT_TOP_NETLIST=$(TOP_D0_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_D0_RESULTS)/6_final.spef

.PHONY: flat-timing-table-d0 flat-timing-d0 flat-timing-d0-case
flat-timing-table-d0:
	$(call d0_inputs,$@,$(D0_TABLE_RESULTS)/6_final.v $(D0_TABLE_RESULTS)/6_final.spef)
	$(call flat_timing_d0,table_d0,bpu_table,$(TABLE_D0_SDC),$(TABLE_D0_SHIFT_SDC),$(D0_FLAT_TABLE))

# the top with the partition as handed to it, its views
flat-timing-d0:
	$(call d0_inputs,$@,$(TOP_D0_RESULTS)/6_final.v $(TOP_D0_RESULTS)/6_final.spef $(D0_VIEWS)/bpu_table.v $(D0_VIEWS)/bpu_table.spef)
	$(call flat_timing_d0,d0,bpu,$(TOP_D0_SDC),$(TOP_D0_SHIFT_SDC),$(D0_FLAT_TOP))

# the partition in shift with scan_en held at the port must fail on the gated registers' clock pins
flat-timing-d0-case:
	$(call d0_inputs,$@,$(D0_TABLE_RESULTS)/6_final.v $(D0_TABLE_RESULTS)/6_final.spef)
	mkdir -p $(TARGETS_DIR)
	@if FLAT_CORNER=slow FLAT_MODE=shift FLAT_TOP=bpu_table FLAT_SDC=constraints/bpu_table_shift.sdc $(D0_FLAT_TABLE) \
	  FLAT_EVERY_CLOCK_PIN=1 \
	  sta -no_splash -exit tests/flat_timing.tcl > $(TARGETS_DIR)/flat_d0_case.log 2>&1; then \
	  echo "flat-timing-d0-case: the partition passed in shift with scan_en held at the port"; exit 1; \
	fi
	@grep -E '^(clock pins|setup wns|hold wns|flat timing)' $(TARGETS_DIR)/flat_d0_case.log
	@grep -q '^flat timing: register clock pins without an arrival' $(TARGETS_DIR)/flat_d0_case.log && \
	  grep -q '^setup wns [0-9]' $(TARGETS_DIR)/flat_d0_case.log && grep -q '^hold wns [0-9]' $(TARGETS_DIR)/flat_d0_case.log || \
	  { echo "flat-timing-d0-case: the run failed, but not on the clock pins alone"; exit 1; }
	@echo "flat-timing-d0-case: the script fails on registers that the port's hold leaves untimed, as it must"

# scan flush of each routed netlist with D0's chain lengths; the gated registers stay on the chains
.PHONY: scan-flush-table-d0 scan-flush-d0
scan-flush-table-d0:
	$(call d0_inputs,$@,$(D0_TABLE_RESULTS)/6_final.v)
	$(MAKE) --no-print-directory scan-flush SCAN_LEVEL=table SCAN_NETLIST=$(D0_TABLE_RESULTS)/6_final.v \
	  SCAN_GATE_MODELS=$(SELFCHECK_GATES) SCAN_DIR=$(SELFCHECK_DIR)/scan_table_d0
	@grep -qE '^\+chains=1 \+spares=[0-9]+ \+length0=$(D0_TABLE_CHAIN) \+gated0=[0-9]+$$' $(SELFCHECK_DIR)/scan_table_d0/plusargs || \
	  { echo "scan-flush-table-d0: the chain is not D0's: $$(cat $(SELFCHECK_DIR)/scan_table_d0/plusargs)"; exit 1; }

scan-flush-d0:
	$(call d0_inputs,$@,$(TOP_D0_RESULTS)/6_final.v $(D0_VIEWS)/bpu_table.v)
	$(MAKE) --no-print-directory scan-flush SCAN_LEVEL=top SCAN_NETLIST=$(TOP_D0_RESULTS)/6_final.v \
	  SCAN_PARTITION_NETLIST=$(D0_VIEWS)/bpu_table.v SCAN_GATE_MODELS=$(SELFCHECK_GATES) SCAN_DIR=$(SELFCHECK_DIR)/scan_d0
	@for chain in 0 1 2 3 4 5; do \
	  grep -qE "(^| )\+length$$chain=$(D0_TABLE_CHAIN)( |$$)" $(SELFCHECK_DIR)/scan_d0/plusargs || \
	    { echo "scan-flush-d0: partition chain $$chain is not D0's: $$(cat $(SELFCHECK_DIR)/scan_d0/plusargs)"; exit 1; }; \
	done
	@grep -qE '(^| )\+gated6=$(D0_HUB_GATED)( |$$)' $(SELFCHECK_DIR)/scan_d0/plusargs || \
	  { echo "scan-flush-d0: the hub's clk chain does not hold its $(D0_HUB_GATED) gated flops: $$(cat $(SELFCHECK_DIR)/scan_d0/plusargs)"; exit 1; }

# four-state run of D0's RTL copy after both resets, and with the routed partition in place of its RTL
.PHONY: xcheck-d0 xcheck-table-d0
xcheck-d0 xcheck-table-d0: XCHECK_RTL_DIR = $(D0_SRC)/rtl

xcheck-d0: d0-src
	$(call xcheck,d0,$(XCHECK_RTL) $(SELFCHECK_MODELS) tests/xcheck.sv)

xcheck-table-d0: d0-src $(SELFCHECK_CELLS) $(SELFCHECK_GATES)
	$(call d0_inputs,$@,$(D0_TABLE_RESULTS)/6_final.v)
	$(call xcheck,table_d0,$(XCHECK_HUB_RTL) $(D0_TABLE_RESULTS)/6_final.v $(SELFCHECK_CELLS) $(SELFCHECK_GATES) $(SELFCHECK_MODELS) tests/xcheck.sv)

# the spares of each level against the plan; none may hang behind a gate
.PHONY: check-spares-table-d0 check-spares-d0 check-spares-d0-case
check-spares-table-d0:
	$(call d0_inputs,$@,$(D0_TABLE_DEF))
	mkdir -p $(TABLE_D0_DIR)/checks
	CHECK_SPARES_GROUPS=$(D0_TABLE_SPARE_GROUPS) CHECK_SPARES_DEF=$(D0_TABLE_DEF) \
	  openroad -exit -no_init tests/check_spares.tcl > $(TABLE_D0_DIR)/checks/spares.log 2>&1; \
	  status=$$?; $(call SPARES_SHOW,$(TABLE_D0_DIR)/checks/spares.log); exit $$status

check-spares-d0:
	$(call d0_inputs,$@,$(D0_TOP_DEF) $(D0_VIEWS)/bpu_table.lef)
	mkdir -p $(TOP_D0_DIR)/checks
	CHECK_SPARES_GROUPS=$(D0_TOP_SPARE_GROUPS) CHECK_SPARES_TABLE_LEF=$(D0_VIEWS)/bpu_table.lef CHECK_SPARES_DEF=$(D0_TOP_DEF) \
	  openroad -exit -no_init tests/check_spares.tcl > $(TOP_D0_DIR)/checks/spares.log 2>&1; \
	  status=$$?; $(call SPARES_SHOW,$(TOP_D0_DIR)/checks/spares.log); exit $$status

# a spare flop of D0's partition moved behind a bank's gate must fail
check-spares-d0-case:
	$(call d0_inputs,$@,$(D0_TABLE_DEF))
	mkdir -p $(TABLE_D0_DIR)/checks
	SPARE_CASE_DEF=$(D0_TABLE_DEF) SPARE_CASE_KIND=gated SPARE_CASE_OUT=$(TABLE_D0_DIR)/checks/case_gated.def \
	  openroad -exit -no_init tests/cases/spare_plan.tcl > $(TABLE_D0_DIR)/checks/case_gated.make.log 2>&1 || \
	  { tail -n 3 $(TABLE_D0_DIR)/checks/case_gated.make.log; exit 1; }
	@if CHECK_SPARES_GROUPS=$(D0_TABLE_SPARE_GROUPS) CHECK_SPARES_DEF=$(TABLE_D0_DIR)/checks/case_gated.def \
	  openroad -exit -no_init tests/check_spares.tcl \
	  > $(TABLE_D0_DIR)/checks/case_gated.log 2>&1; then \
	  echo "check-spares-d0-case: the check passed a spare flop behind a gate"; exit 1; \
	fi
	@grep -E ' FAIL$$' $(TABLE_D0_DIR)/checks/case_gated.log | cut -c1-130
	@grep -q '^flops .*behind clock gate.* FAIL$$' $(TABLE_D0_DIR)/checks/case_gated.log || \
	  { echo "check-spares-d0-case: the check failed, but not on the gated flop"; exit 1; }
	@echo "check-spares-d0-case: the check fails on a spare flop of D0 behind a clock gate, as it must"

# The enables of the hub's gates, from the top's registers, with each partition as routed under it.
.PHONY: enables-d0 enables-d0-case
enables-d0:
	$(call d0_inputs,$@,$(TOP_D0_RESULTS)/6_final.v $(TOP_D0_RESULTS)/6_final.spef $(D0_VIEWS)/bpu_table.v $(D0_VIEWS)/bpu_table.spef)
	mkdir -p $(TOP_D0_DIR)/checks
	ENABLES_TOP=bpu ENABLES_GATE_COUNT=$(D0_TOP_GATES) ENABLES_SDC=$(TOP_D0_SDC) \
	  ENABLES_NETLIST=$(TOP_D0_RESULTS)/6_final.v ENABLES_SPEF=$(TOP_D0_RESULTS)/6_final.spef \
	  ENABLES_TABLE_NETLIST=$(D0_VIEWS)/bpu_table.v ENABLES_TABLE_SPEF=$(D0_VIEWS)/bpu_table.spef \
	  sta -no_splash -exit flow/bpu_table_d0/enables.tcl > $(TOP_D0_DIR)/checks/enables.log 2>&1 || \
	  { tail -n 5 $(TOP_D0_DIR)/checks/enables.log; exit 1; }
	grep -E '^enables' $(TOP_D0_DIR)/checks/enables.log

# The partition's enables with a required margin 1 ps above its worst gate must fail on that gate.
enables-d0-case:
	@test -f $(TABLE_D0_DIR)/enables.log || { echo "enables-d0-case: run make enables-table-d0 first"; exit 1; }
	mkdir -p $(TABLE_D0_DIR)/checks
	@worst=$$(sed -n 's/^enables: worst gate enable slack \([-0-9.]*\) ps at \(.*\) over .*/\1 \2/p' $(TABLE_D0_DIR)/enables.log); \
	test -n "$$worst" || { echo "enables-d0-case: no worst gate in $(TABLE_D0_DIR)/enables.log"; exit 1; }; \
	set -- $$worst; margin=$$(awk -v slack=$$1 'BEGIN { printf "%.1f", slack + 1 }'); \
	echo "enables-d0-case: worst gate $$2 at $$1 ps, margin $$margin ps"; \
	if ENABLES_MARGIN_PS=$$margin ENABLES_GATE_COUNT=$(D0_TABLE_GATES) ENABLES_SDC=$(TABLE_D0_SDC) \
	  ENABLES_NETLIST=$(D0_TABLE_RESULTS)/6_final.v ENABLES_SPEF=$(D0_TABLE_RESULTS)/6_final.spef \
	  sta -no_splash -exit flow/bpu_table_d0/enables.tcl > $(TABLE_D0_DIR)/checks/enables_case.log 2>&1; then \
	  echo "enables-d0-case: the check passed a gate below its margin"; exit 1; \
	fi; \
	grep '^enables:' $(TABLE_D0_DIR)/checks/enables_case.log; \
	grep -qF "gates below $$margin ps, such as $$2" $(TABLE_D0_DIR)/checks/enables_case.log || \
	  { echo "enables-d0-case: the check failed, but not on the worst gate"; exit 1; }
	@echo "enables-d0-case: the check fails on a gate whose enable misses the required setup, as it must"
