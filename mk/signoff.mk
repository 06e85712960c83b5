# Levels in build order, each the name of its sign-off configuration and the target that builds it.
# Each level builds in a make of its own, because a level finds the views of the one before only once
# they exist. The grade's levels come after B1, whose layout their frozen pins are read from.
RELEASED_LEVELS := bpu_table:views-table bpu:final-top bpu_b0:final-b0 bpu_b1:final-b1
GRADE_LEVELS := bpu_table_1080:views-table-1080 bpu_1080:final-1080
C_LEVELS := bpu_table_c0:views-table-c0 bpu_c0:final-c0 bpu_c1:final-c1
D0_LEVELS := bpu_table_d0:views-table-d0 bpu_d0:final-d0
SIGNOFF_LEVELS := $(RELEASED_LEVELS) $(GRADE_LEVELS) $(C_LEVELS) $(D0_LEVELS)

# the project's checks of what the sign-off command does not measure
OWN_CHECKS := handoff handoff-case check-final-table check-targets-table check-targets-top check-clocks-table check-clocks-top \
  flat-timing flat-timing-b0 flat-timing-case b0-budgets scan-flush-table scan-flush-top xcheck-rtl \
  equiv-b0 check-targets-b0 eco-clocks eco-size eco-cases timing-b0 \
  flat-timing-b1 equiv-b1 check-targets-b1 check-clocks-b1 eco-checks-b1 scan-flush-b1 timing-b1 \
  check-clocks-case $(GRADE_CHECKS) $(C_CHECKS) power-tables power-basis $(D0_CHECKS) formal formal-d0 workload-d0 \
  check-released-case check-released

# options of every sign-off run; record and release add their own
SIGNOFF_FLAGS ?=

level_name = $(firstword $(subst :, ,$(1)))
level_target = $(lastword $(subst :, ,$(1)))
GRADE_NAMES := $(foreach level,$(GRADE_LEVELS),$(call level_name,$(level)))
LEVEL_NAMES := $(foreach level,$(SIGNOFF_LEVELS),$(call level_name,$(level)))

# levels that make record builds and signs off, by name, such as RECORD_LEVELS='bpu_table_c0 bpu_c0'
RECORD_LEVELS ?= $(LEVEL_NAMES)
ifneq ($(filter record,$(MAKECMDGOALS)),)
ifneq ($(filter-out $(LEVEL_NAMES),$(RECORD_LEVELS)),)
$(error RECORD_LEVELS names no level $(filter-out $(LEVEL_NAMES),$(RECORD_LEVELS)))
endif
ifeq ($(RELEASED_RECORD_LEVELS),)
$(error no released level read from $(RELEASED_SUMS))
endif
RUN_LEVELS := $(foreach level,$(SIGNOFF_LEVELS),$(if $(filter $(call level_name,$(level)),$(RECORD_LEVELS)),$(level)))
else
RUN_LEVELS := $(SIGNOFF_LEVELS)
endif
SIGNOFF_NAMES := $(foreach level,$(RUN_LEVELS),$(call level_name,$(level)))
LEVEL_STEPS := $(foreach name,$(SIGNOFF_NAMES),build-$(name) signoff-$(name))

# A record rewrites the rows of the levels that no release holds. A released level is judged against
# its rows, which stay as the release's checksums hold them. A release runs every level with
# --release, but a level with a row in signoff/pending runs without it and shows SIGNOFF OPEN, and
# GRADE_OPEN=1 runs the grade's levels without it while the grade is not closed.
PENDING_NAMES := $(sort $(shell awk '$$1 ~ /:/ { split($$1, key, ":"); print key[1] }' signoff/pending 2> /dev/null))
# own checks with a row of their own in signoff/pending, the key being the target's name with underscores
PENDING_CHECKS := $(sort $(shell awk '$$1 !~ /:/ && NF > 1 { gsub("_", "-", $$1); print $$1 }' signoff/pending 2> /dev/null))
# $(call level_flags,NAME)
level_flags = $(SIGNOFF_FLAGS) \
  $(if $(filter record,$(SIGNOFF_PURPOSE)),$(if $(filter $(1),$(RELEASED_RECORD_LEVELS)),,--record)) \
  $(if $(filter release,$(SIGNOFF_PURPOSE)),$(if $(or $(filter $(1),$(PENDING_NAMES)),$(and $(GRADE_OPEN),$(filter $(1),$(GRADE_NAMES)))),,--release))

# A step that fails is written to STEPS_FAILED and the next steps still run, so that one run shows
# every miss. The summary at the end fails the target.
STEPS_FAILED := $(BUILD)/steps_failed
SIGNOFF_LOGS := $(BUILD)/signoff_logs

.PHONY: signoff own-checks record release
signoff own-checks: lanes-run
	@$(call steps_summary,$@,$(LEVEL_STEPS) $(OWN_CHECKS))

# sign-off figures of the levels that no release holds written to runs/signoff.csv, for the developer
# to read and commit, then the released rows checked against their releases
record: SIGNOFF_PURPOSE := record
record: signoff-$(lastword $(SIGNOFF_NAMES))
	@git diff --stat -- runs/signoff.csv
	@$(MAKE) --no-print-directory check-released > $(BUILD)/check-released.log 2>&1 || echo check-released >> $(STEPS_FAILED); \
	  grep -E '^(FAIL|RELEASED)' $(BUILD)/check-released.log || tail -n 5 $(BUILD)/check-released.log
	@$(call steps_summary,$@,$(LEVEL_STEPS) check-released)

# From a clean clone and an empty build folder: every level against the release bars and the committed
# record, then every own check.
release: SIGNOFF_PURPOSE := release
release: override SIGNOFF_RELEASE := 1
release: lanes-run
	@$(call steps_summary,$@,$(LEVEL_STEPS) $(OWN_CHECKS))

# the release starts from its commit alone
.PHONY: steps-start
steps-start:
	$(if $(SIGNOFF_RELEASE),@changes=$$(git status --porcelain) || { echo "release: not a git checkout"; exit 1; }; \
	  test -z "$$changes" || { echo "$$changes" | head -20; echo "release: the checkout differs from its commit; release from a clean clone"; exit 1; })
	$(if $(SIGNOFF_RELEASE),@test -z "$$(ls -A $(BUILD)/ 2> /dev/null)" || \
	  { echo "release: $(BUILD) is not empty; release into an empty build folder"; exit 1; })
	$(if $(SIGNOFF_RELEASE),@echo "release of commit $$(git rev-parse HEAD)")
	mkdir -p $(SIGNOFF_LOGS)
	rm -f $(STEPS_FAILED) $(SIGNOFF_LOGS)/*.log

# $(call signoff_level,NAME,TARGET,PREVIOUS)
# The level's sign-off folder is emptied first, so that no later check reads the parasitics or the
# report of an earlier run when this level fails to build.
define signoff_level
.PHONY: signoff-$(1)
signoff-$(1): $(3)
	rm -rf $(BUILD)/signoff/$(1)
	$$(MAKE) --no-print-directory $(2) || echo build-$(1) >> $(STEPS_FAILED)
	@if grep -qx build-$(1) $(STEPS_FAILED) 2> /dev/null; then \
	  echo "SIGNOFF NOT RUN $(1): the level did not build" | tee $(SIGNOFF_LOGS)/$(1).log; echo signoff-$(1) >> $(STEPS_FAILED); \
	else \
	  set -o pipefail; signoff run signoff/$(1).toml $$(call level_flags,$(1)) 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log || echo signoff-$(1) >> $(STEPS_FAILED); \
	fi
endef

# each level after the one before it
# $(call chain_levels,PREVIOUS,LEVELS)
chain_levels = $(if $(2),$(eval $(call signoff_level,$(call level_name,$(firstword $(2))),$(call level_target,$(firstword $(2))),$(1))) \
  $(call chain_levels,signoff-$(call level_name,$(firstword $(2))),$(wordlist 2,$(words $(2)),$(2))))
$(call chain_levels,steps-start,$(RUN_LEVELS))

# Lanes of make signoff and make release, run side by side by mk/lane.sh, each step after the steps
# named behind its '@'. The levels build one after another in lane B, each in a make of its own, and
# are signed off one after another in lane S as their builds end, so that no two whole sign-offs share
# the machine. D0's partition reads no other level and builds second; the grade's and D0's tops read
# B1's final DEF through their flow settings, which make cannot order, so they build after B1. The
# released flows keep their thread counts. Own checks, proofs and power runs take lanes of their own:
# K1 the released chain's and the grade's checks, K2 the hand-off, D0's and C's checks (every window
# check that rewrites B1's crossing classes, and every make through a D0 or C build chain, in this one
# lane), W the power runs, one at a time, and P the proofs. The check lanes start once every level is
# built, since their makes walk the build chains; a check that reads a sign-off's parasitics or report
# waits for that sign-off, and the pin lists wait for the hand-off that writes them.
LANE_DIR := $(BUILD)/lanes
lane_steps = $(foreach entry,$(1),$(firstword $(subst @, ,$(entry))))
LANE_LEVELS := bpu_table bpu_table_d0 bpu bpu_b0 bpu_b1 bpu_d0 bpu_table_c0 bpu_c0 bpu_c1 bpu_table_1080 bpu_1080
LANE_B := $(addprefix build-,$(LANE_LEVELS))
LANE_S := $(foreach name,$(LANE_LEVELS),signoff-$(name)@build-$(name))
LANE_K1 := check-final-table@B check-targets-table check-targets-top check-clocks-table check-clocks-top flat-timing \
  flat-timing-b0 flat-timing-case scan-flush-table scan-flush-top xcheck-rtl equiv-b0 check-targets-b0 eco-clocks eco-size \
  eco-cases flat-timing-b1 equiv-b1 check-targets-b1 check-clocks-b1 eco-checks-b1 scan-flush-b1 check-clocks-case \
  $(filter-out check-pin-list-%,$(GRADE_CHECKS)) b0-budgets@signoff-bpu timing-b0@signoff-bpu_b0 timing-b1@signoff-bpu_b1 \
  check-pin-list-1080@handoff check-pin-list-case check-released-case check-released
LANE_W := power-tables@B power-basis power-basis-d0 power-basis-d0-case power-tables-d0 power-top-d0@signoff-bpu_table_d0 \
  power-table power-split-d0
LANE_K2 := handoff@B handoff-case $(filter-out $(call lane_steps,$(LANE_W)) check-pin-list-%,$(D0_CHECKS)) $(filter-out check-pin-list-%,$(C_CHECKS)) \
  check-pin-list-c0 check-pin-list-c1 check-pin-list-d0
LANE_P := formal formal-d0 workload-d0
LANES := B S K1 K2 W P

# every level and own check in exactly one lane
LANE_CHECKS := $(call lane_steps,$(LANE_K1) $(LANE_K2) $(LANE_W) $(LANE_P))
ifneq ($(sort $(LANE_CHECKS)),$(sort $(OWN_CHECKS)))
$(error lanes and OWN_CHECKS differ: $(filter-out $(LANE_CHECKS),$(OWN_CHECKS)) $(filter-out $(OWN_CHECKS),$(LANE_CHECKS)))
endif
ifneq ($(words $(LANE_CHECKS)),$(words $(sort $(LANE_CHECKS))))
$(error an own check stands in two lanes)
endif
ifneq ($(sort $(LANE_LEVELS)),$(sort $(LEVEL_NAMES)))
$(error lanes and SIGNOFF_LEVELS differ)
endif

# $(call lane_level,NAME,TARGET)
define lane_level
.PHONY: lane-build-$(1) lane-signoff-$(1)
lane-build-$(1):
	$$(MAKE) --no-print-directory $(2)

lane-signoff-$(1):
	rm -rf $(BUILD)/signoff/$(1)
	signoff run signoff/$(1).toml $$(call level_flags,$(1))
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call lane_level,$(call level_name,$(level)),$(call level_target,$(level)))))

# The source copies and the cell models that several lanes read are made once, before the lanes.
.PHONY: lanes-run
lanes-run: steps-start
	rm -rf $(LANE_DIR)
	mkdir -p $(LANE_DIR)
	$(MAKE) --no-print-directory b1-src c1-src src-1080 d0-src $(SELFCHECK_CELLS) $(SELFCHECK_GATES) > $(LANE_DIR)/prelude.log 2>&1 || \
	  { tail -n 20 $(LANE_DIR)/prelude.log; echo "lanes: the source copies or cell models were not made"; exit 1; }
	@echo "lanes from $$(date '+%H:%M:%S'): $(foreach lane,$(LANES),$(lane) $(words $(LANE_$(lane))))"
	@$(foreach lane,$(LANES),mk/lane.sh $(lane) $(BUILD) $(STEPS_FAILED) $(SIGNOFF_LOGS) '$(MAKE) SIGNOFF_PURPOSE=$(SIGNOFF_PURPOSE)' $(LANE_$(lane)) & ) wait
	@echo "lanes ended at $$(date '+%H:%M:%S')"

# $(call steps_summary,TARGET,STEPS)
define steps_summary
	$(foreach name,$(SIGNOFF_NAMES),verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/$(name).log 2> /dev/null | tail -n 1); \
	  echo "$(name): $${verdict:-SIGNOFF NOT RUN, no verdict in $(SIGNOFF_LOGS)/$(name).log}$(if $(filter release,$(SIGNOFF_PURPOSE)),$(if $(filter --release,$(call level_flags,$(name))),, (run without --release)))"; ) \
	passed=0; failed=""; open=""; \
	for step in $(2); do \
	  if grep -qx $$step $(STEPS_FAILED) 2> /dev/null; then \
	    if echo " $(PENDING_CHECKS) " | grep -q " $$step "; then open="$$open $$step"; else failed="$$failed $$step"; fi; \
	  else passed=$$((passed + 1)); fi; \
	done; \
	echo "$(1): $$passed passed, $$(echo $$open | wc -w) open in signoff/pending$${open:+:$$open}, $$(echo $$failed | wc -w) failed$${failed:+:$$failed}"; \
	test -z "$$failed"
endef
