# release 1.1 as signed off: its sources, its rows of the sign-off record, and the netlists and final
# DEFs of a clean build of its commit
RELEASED_COMMIT := 3fb6427
RELEASED_SUMS := tests/released_1_1.sums

.PHONY: check-released released-sums check-released-case
check-released:
	tclsh tests/released.tcl check $(RELEASED_SUMS) . $(BUILD)

# Written once from the commit and a clean make release of it in an empty build folder, given as
# RELEASED_BUILD.
released-sums:
	@test -n "$(RELEASED_BUILD)" || { echo "released-sums: name the clean release build in RELEASED_BUILD"; exit 1; }
	tclsh tests/released.tcl write $(RELEASED_COMMIT) $(RELEASED_BUILD) > $(RELEASED_SUMS).new
	mv $(RELEASED_SUMS).new $(RELEASED_SUMS)

# The check must pass on a scratch copy of the checkout and the build, and fail on each copy that
# differs by one byte: in the RTL, in a released row of the record, and in a released netlist.
RELEASED_CASE := $(abspath $(BUILD))/released_case
RELEASED_BUILD_FILES := $(shell awk '$$1 == "build" { print $$2 }' $(RELEASED_SUMS) 2> /dev/null)

# $(call released_copy,NAME)
define released_copy
	rm -rf $(RELEASED_CASE)/$(1)
	mkdir -p $(RELEASED_CASE)/$(1)/root $(RELEASED_CASE)/$(1)/build
	cp -r --parents rtl eco designs constraints flow signoff runs $(RELEASED_CASE)/$(1)/root/
	for path in $(RELEASED_BUILD_FILES); do \
	  mkdir -p $(RELEASED_CASE)/$(1)/build/$$(dirname $$path); \
	  ln -s $(abspath $(BUILD))/$$path $(RELEASED_CASE)/$(1)/build/$$path; \
	done
endef

# $(call released_fails,NAME,CHANGED)
define released_fails
	@if tclsh tests/released.tcl check $(RELEASED_SUMS) $(RELEASED_CASE)/$(1)/root $(RELEASED_CASE)/$(1)/build \
	  > $(RELEASED_CASE)/$(1).log 2>&1; then \
	  echo "check-released-case: the check passed a changed $(2)"; exit 1; \
	fi
	@grep -E '^(FAIL|RELEASED)' $(RELEASED_CASE)/$(1).log
	@test $$(grep -c '^FAIL' $(RELEASED_CASE)/$(1).log) -eq 1 && grep -q '^FAIL .*$(2)' $(RELEASED_CASE)/$(1).log || \
	  { echo "check-released-case: the check failed, but not on $(2) alone"; exit 1; }
endef

check-released-case:
	@test -n "$(RELEASED_BUILD_FILES)" || { echo "check-released-case: no build line in $(RELEASED_SUMS)"; exit 1; }
	$(call released_copy,same)
	tclsh tests/released.tcl check $(RELEASED_SUMS) $(RELEASED_CASE)/same/root $(RELEASED_CASE)/same/build > $(RELEASED_CASE)/same.log 2>&1 || \
	  { cat $(RELEASED_CASE)/same.log; echo "check-released-case: the unchanged copy failed"; exit 1; }
	@tail -n 1 $(RELEASED_CASE)/same.log

	$(call released_copy,rtl)
	tclsh tests/cases/flip_byte.tcl $(RELEASED_CASE)/rtl/root/rtl/bpu_predict.sv '^module'
	$(call released_fails,rtl,rtl/bpu_predict.sv)

	$(call released_copy,record)
	tclsh tests/cases/flip_byte.tcl $(RELEASED_CASE)/record/root/runs/signoff.csv '^bpu_b1,'
	$(call released_fails,record,rows of bpu_b1)

	$(call released_copy,netlist)
	rm $(RELEASED_CASE)/netlist/build/bpu/synth/bpu.v
	cp $(BUILD)/bpu/synth/bpu.v $(RELEASED_CASE)/netlist/build/bpu/synth/bpu.v
	tclsh tests/cases/flip_byte.tcl $(RELEASED_CASE)/netlist/build/bpu/synth/bpu.v '^module'
	$(call released_fails,netlist,bpu/synth/bpu.v)
	@echo "check-released-case: the check passes the unchanged copy and fails on each changed byte, as it must"
