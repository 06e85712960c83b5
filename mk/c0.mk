# revision C0: B1 with spare cells, added by an ECO on the routed partition of run G and on the routed
# B1 top; no start cell is moved, resized or removed
TABLE_C0_START ?= $(TABLE_RESULTS)/6_final.odb
TABLE_C0_VIEWS := $(TABLE_C0_DIR)/views
TABLE_C0_ABSTRACT_RESULTS := $(TABLE_C0_DIR)/abstract/orfs/results/asap7/bpu_table/base

.PHONY: eco-table-c0 final-table-c0 views-table-c0
eco-table-c0: $(TABLE_C0_RESULTS)/5_route.odb

# the ECO runs again only when the content of one of its inputs changes
$(TABLE_C0_DIR)/eco.sums: $(TABLE_C0_START) eco/c0.tcl
	mkdir -p $(TABLE_C0_DIR)
	sha256sum $^ > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TABLE_C0_RESULTS)/5_route.odb: $(TABLE_C0_DIR)/eco.sums
	rm -rf $(TABLE_C0_DIR)/orfs
	mkdir -p $(TABLE_C0_RESULTS) $(TABLE_C0_DIR)/orfs/logs/asap7/bpu_table/base
	$(call TABLE_C0_ECO,$(abspath $(TABLE_C0_START))) > $(TABLE_C0_DIR)/eco.log 2>&1 || (tail -30 $(TABLE_C0_DIR)/eco.log; exit 1)
	grep -E "^(spare plan|spares|clock leaves|clock arrivals|nets routed|registers at)" $(TABLE_C0_DIR)/eco.log

final-table-c0: $(TABLE_C0_RESULTS)/6_final.gds

$(TABLE_C0_RESULTS)/6_final.gds: $(TABLE_C0_RESULTS)/5_route.odb
	$(TABLE_C0_ORFS) do-finish > $(TABLE_C0_DIR)/final.log 2>&1 || (tail -30 $(TABLE_C0_DIR)/final.log; exit 1)
	$(TABLE_C0_ORFS) do-gds > $(TABLE_C0_DIR)/gds.log 2>&1 || (tail -30 $(TABLE_C0_DIR)/gds.log; exit 1)

# hand-off views of the C0 partition, each corner in a session of its own, as for the released one
views-table-c0: $(TABLE_C0_VIEWS)/bpu_table.gds

$(TABLE_C0_VIEWS)/bpu_table.gds: $(TABLE_C0_RESULTS)/6_final.gds
	rm -rf $(TABLE_C0_ABSTRACT_RESULTS) $(TABLE_C0_VIEWS)
	mkdir -p $(TABLE_C0_ABSTRACT_RESULTS) $(TABLE_C0_VIEWS)
	cp $(TABLE_C0_RESULTS)/6_final.odb $(TABLE_C0_RESULTS)/6_final.spef $(TABLE_C0_ABSTRACT_RESULTS)/
	grep -v set_driving_cell constraints/bpu_table_func.sdc > $(TABLE_C0_ABSTRACT_RESULTS)/6_final.sdc
	for corner in slow typical fast; do \
	  $(call TABLE_C0_ABSTRACT,$$corner) > $(TABLE_C0_DIR)/abstract/$$corner.log 2>&1 || { tail -20 $(TABLE_C0_DIR)/abstract/$$corner.log; exit 1; }; \
	  cp $(TABLE_C0_ABSTRACT_RESULTS)/bpu_table_$$corner.lib $(TABLE_C0_VIEWS)/; \
	done
	cp $(TABLE_C0_ABSTRACT_RESULTS)/bpu_table.lef $(TABLE_C0_VIEWS)/
	cp $(TABLE_C0_RESULTS)/6_final.v $(TABLE_C0_VIEWS)/bpu_table.v
	cp $(TABLE_C0_RESULTS)/6_final.spef $(TABLE_C0_VIEWS)/bpu_table.spef
	grep -v set_driving_cell constraints/bpu_table_func.sdc > $(TABLE_C0_VIEWS)/bpu_table.sdc
	cp $(TABLE_C0_RESULTS)/6_final.gds $@

# the top: the routed B1 top with spares in the hub, placed with C0's partition views
C0_START ?= $(B1_RESULTS)/6_final.odb

.PHONY: eco-c0 final-c0
eco-c0: $(C0_RESULTS)/5_route.odb

$(C0_DIR)/eco.sums: $(C0_START) eco/c0.tcl $(TABLE_C0_VIEWS)/bpu_table.gds
	mkdir -p $(C0_DIR)
	sha256sum $(C0_START) eco/c0.tcl $(TABLE_C0_VIEWS)/* > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(C0_RESULTS)/5_route.odb: $(C0_DIR)/eco.sums
	rm -rf $(C0_DIR)/orfs
	mkdir -p $(C0_RESULTS) $(C0_DIR)/orfs/logs/asap7/bpu/base
	$(call C0_ECO,$(abspath $(C0_START))) > $(C0_DIR)/eco.log 2>&1 || (tail -30 $(C0_DIR)/eco.log; exit 1)
	grep -E "^(spare plan|spares|clock leaves|clock arrivals|nets routed|registers at)" $(C0_DIR)/eco.log

# final database, DEF, netlist and parasitics, then the merged GDS, by the flow's own last steps
final-c0: $(C0_RESULTS)/6_final.gds

$(C0_RESULTS)/6_final.gds: $(C0_RESULTS)/5_route.odb
	$(C0_ORFS) do-finish > $(C0_DIR)/final.log 2>&1 || (tail -30 $(C0_DIR)/final.log; exit 1)
	$(C0_ORFS) do-gds > $(C0_DIR)/gds.log 2>&1 || (tail -30 $(C0_DIR)/gds.log; exit 1)

# the spares of each level against the plan, and the check seen to fail on a missing and an untied spare
SPARES_SHOW = grep -E '^(share|groups|mix|ties|flops|floorplan|reach|SPARES)' $(1)

.PHONY: check-spares-table-c0 check-spares-c0 check-spares-case
check-spares-table-c0: $(TABLE_C0_RESULTS)/6_final.gds
	mkdir -p $(TABLE_C0_DIR)/checks
	CHECK_SPARES_DEF=$(TABLE_C0_RESULTS)/6_final.def openroad -exit -no_init tests/check_spares.tcl > $(TABLE_C0_DIR)/checks/spares.log 2>&1; \
	  status=$$?; $(call SPARES_SHOW,$(TABLE_C0_DIR)/checks/spares.log); exit $$status

check-spares-c0: $(C0_RESULTS)/6_final.gds
	mkdir -p $(C0_DIR)/checks
	CHECK_SPARES_TABLE_LEF=$(TABLE_C0_VIEWS)/bpu_table.lef CHECK_SPARES_DEF=$(C0_RESULTS)/6_final.def \
	  openroad -exit -no_init tests/check_spares.tcl > $(C0_DIR)/checks/spares.log 2>&1; \
	  status=$$?; $(call SPARES_SHOW,$(C0_DIR)/checks/spares.log); exit $$status

check-spares-case: $(TABLE_C0_RESULTS)/6_final.gds
	mkdir -p $(TABLE_C0_DIR)/checks
	for kind in missing untied gated; do \
	  SPARE_CASE_DEF=$(TABLE_C0_RESULTS)/6_final.def SPARE_CASE_KIND=$$kind SPARE_CASE_OUT=$(TABLE_C0_DIR)/checks/case_$$kind.def \
	    openroad -exit -no_init tests/cases/spare_plan.tcl > $(TABLE_C0_DIR)/checks/case_$$kind.make.log 2>&1 || exit 1; \
	  if CHECK_SPARES_DEF=$(TABLE_C0_DIR)/checks/case_$$kind.def openroad -exit -no_init tests/check_spares.tcl \
	    > $(TABLE_C0_DIR)/checks/case_$$kind.log 2>&1; then \
	    echo "check-spares-case: the check passed a $$kind spare"; exit 1; \
	  fi; \
	  grep -E ' FAIL$$' $(TABLE_C0_DIR)/checks/case_$$kind.log | cut -c1-110; \
	done
	grep -q '^mix .* FAIL$$' $(TABLE_C0_DIR)/checks/case_missing.log && grep -q '^ties .* FAIL$$' $(TABLE_C0_DIR)/checks/case_untied.log && \
	  grep -q '^flops .*behind clock gate.* FAIL$$' $(TABLE_C0_DIR)/checks/case_gated.log || \
	  { echo "check-spares-case: the check failed, but not on the mix, the ties and the gated flop"; exit 1; }
	@echo "check-spares-case: the check fails on a missing and an untied spare and on a spare flop behind a clock gate, as it must"
