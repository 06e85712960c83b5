# full sign-off: both levels from a clean checkout to GDS, the sign-off command on each,
# then the project's own checks of what the command does not measure
OWN_CHECKS := check-final-table check-targets-table check-targets-top check-clocks-table check-clocks-top \
  flat-timing b0-budgets scan-flush-table scan-flush-top xcheck-rtl

.PHONY: signoff signoff-table signoff-top own-checks handoff
signoff: signoff-table signoff-top own-checks

signoff-table: views-table
	signoff run signoff/bpu_table.toml

# The top reads the partition's views, which exist only once signoff-table has run, so its flow
# starts in a make of its own that finds them.
signoff-top: signoff-table
	$(MAKE) --no-print-directory final-top
	signoff run signoff/bpu.toml

# every own check runs, and a miss fails the target at the end
own-checks: signoff-top
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/$$check.log 2>&1; then echo "pass $$check"; \
	  else echo "FAIL $$check (see $(BUILD)/$$check.log)"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# hand-off views of revision A0
HANDOFF_DIR := $(BUILD)/handoff/A0
handoff: views-table
	$(MAKE) --no-print-directory final-top
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/bpu_table $(HANDOFF_DIR)/bpu
	cp $(TABLE_VIEWS_DIR)/* $(HANDOFF_DIR)/bpu_table/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/bpu/bpu.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF_DIR)/bpu/bpu.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/bpu/bpu.spef
	cp constraints/bpu_func.sdc constraints/bpu_shift.sdc $(HANDOFF_DIR)/bpu/
