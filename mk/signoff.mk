# full sign-off: both levels from a clean checkout to GDS, the sign-off command on each,
# then the project's own checks of what the command does not measure
OWN_CHECKS := handoff handoff-case check-final-table check-targets-table check-targets-top check-clocks-table check-clocks-top \
  flat-timing b0-budgets scan-flush-table scan-flush-top xcheck-rtl \
  equiv-b0 check-targets-b0 eco-clocks eco-size eco-cases timing-b0

# SIGNOFF_FLAGS passes options such as --record to each sign-off run
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-table signoff-top signoff-b0 own-checks
signoff: signoff-table signoff-top signoff-b0 own-checks

# A level that fails its sign-off is noted and the next levels still build, so that one run shows every
# miss; the own checks end the target with a failure if any level failed.
SIGNOFF_FAILED := $(BUILD)/signoff_failed

signoff-table: views-table
	rm -f $(SIGNOFF_FAILED)
	signoff run signoff/bpu_table.toml $(SIGNOFF_FLAGS) || echo bpu_table >> $(SIGNOFF_FAILED)

# The top reads the partition's views, which exist only once signoff-table has run, so its flow
# starts in a make of its own that finds them.
signoff-top: signoff-table
	$(MAKE) --no-print-directory final-top
	signoff run signoff/bpu.toml $(SIGNOFF_FLAGS) || echo bpu >> $(SIGNOFF_FAILED)

# B0 is an ECO on the routed A0 top, and reads A0's views and sign-off of the partition
signoff-b0: signoff-top
	$(MAKE) --no-print-directory final-b0
	signoff run signoff/bpu_b0.toml $(SIGNOFF_FLAGS) || echo bpu_b0 >> $(SIGNOFF_FAILED)

# the hand-off views and every own check run, and a miss fails the target at the end
own-checks: signoff-b0
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/$$check.log 2>&1; then echo "pass $$check"; \
	  else echo "FAIL $$check (see $(BUILD)/$$check.log)"; failed=$$((failed + 1)); fi; \
	done; \
	if [ -f $(SIGNOFF_FAILED) ]; then echo "sign-off failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; failed=$$((failed + 1)); fi; \
	test $$failed -eq 0
