# revision B0, an ECO on the routed A0 top with the partitions' A0 views
B0_START ?= $(TOP_RESULTS)/6_final.odb

.PHONY: eco-b0 final-b0
eco-b0: $(B0_RESULTS)/5_route.odb

$(B0_RESULTS)/5_route.odb: $(B0_START) eco/b0.tcl constraints/bpu_func_b0.sdc
	rm -rf $(B0_DIR)/orfs
	mkdir -p $(B0_RESULTS) $(B0_LOGS)
	$(call B0_ECO,$(B0_START)) > $(B0_DIR)/eco.log 2>&1 || (tail -30 $(B0_DIR)/eco.log; exit 1)
	grep -E '^(update pins|update ports|cells:)' $(B0_DIR)/eco.log

# final database, DEF, netlist and parasitics, then the merged GDS, by the flow's own last steps
final-b0: $(B0_RESULTS)/6_final.gds

$(B0_RESULTS)/6_final.gds: $(B0_RESULTS)/5_route.odb
	$(B0_ORFS) do-finish > $(B0_DIR)/final.log 2>&1 || (tail -30 $(B0_DIR)/final.log; exit 1)
	$(B0_ORFS) do-gds > $(B0_DIR)/gds.log 2>&1 || (tail -30 $(B0_DIR)/gds.log; exit 1)

# B0's final netlist proved equal to the frozen A0 netlists
.PHONY: equiv-b0
equiv-b0: $(B0_RESULTS)/6_final.gds
	$(B0_EQUIVALENCE)

# port paths of the A0 layout and of B0 against the B0 budgets, with each sign-off run's parasitics
B0_TIMING_A0 := $(TOP_RESULTS)/6_final.odb $(BUILD)/signoff/bpu/parasitics
B0_TIMING_B0 := $(B0_RESULTS)/6_final.odb $(BUILD)/signoff/bpu_b0/parasitics

.PHONY: timing-b0
timing-b0:
	mkdir -p $(B0_DIR)/timing
	for layout in A0 B0; do \
	  set -- $$( [ $$layout = A0 ] && echo $(B0_TIMING_A0) || echo $(B0_TIMING_B0) ); \
	  for corner in slow fast; do \
	    spef=$$2/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	    B0_TIMING_CORNER=$$corner B0_TIMING_DATABASE=$$1 B0_TIMING_SPEF=$$spef B0_TIMING_TABLE_VIEWS=$(TOP_TABLE_VIEWS) \
	      $(call B0_ROUTER_SCRIPT,eco/b0_timing.tcl) > $(B0_DIR)/timing/$${layout}_$$corner.log 2>&1 || { tail -20 $(B0_DIR)/timing/$${layout}_$$corner.log; exit 1; }; \
	    grep '^b0-timing' $(B0_DIR)/timing/$${layout}_$$corner.log | sed "s/^b0-timing/$$layout/"; \
	  done; \
	done
