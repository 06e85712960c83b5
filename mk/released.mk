# releases as signed off, each with its commit
RELEASES := 1.1:3fb6427 1.2:22e38e3 1.3:600da01 1.4:faa5194 1.5:b214b97
release_name = $(firstword $(subst :, ,$(1)))
release_commit = $(lastword $(subst :, ,$(1)))
release_sums = tests/released_$(subst .,_,$(1)).sums
RELEASE_NAMES := $(foreach release,$(RELEASES),$(call release_name,$(release)))
RELEASED_SUMS := $(foreach name,$(RELEASE_NAMES),$(call release_sums,$(name)))

# levels whose rows of the sign-off record a release holds, which a record never rewrites, less the levels
# changed since their release, whose released rows are checked in the release's commit
SUPERSEDED_LEVELS := $(shell tclsh tests/released.tcl superseded-levels 2> /dev/null)
RELEASED_RECORD_LEVELS := $(filter-out $(SUPERSEDED_LEVELS),$(sort $(shell awk '$$1 == "record" { print $$2 }' $(RELEASED_SUMS) 2> /dev/null)))

# Every release is checked, so that one run shows each miss.
# $(call released_check,ROOT,BUILD)
released_check = ( status=0; \
  $(foreach name,$(RELEASE_NAMES),tclsh tests/released.tcl check $(name) $(call release_sums,$(name)) $(1) $(2) || status=1;) \
  test $$status = 0 )

.PHONY: check-released released-sums check-released-case
check-released:
	@$(call released_check,.,$(BUILD))

# Written once for a release, from its commit and a clean make release of it in an empty build
# folder, given as RELEASED_BUILD. A committed checksums file is not written again.
SUMS_RELEASE ?= $(lastword $(RELEASE_NAMES))

released-sums:
	@test -n "$(filter $(SUMS_RELEASE),$(RELEASE_NAMES))" || { echo "released-sums: SUMS_RELEASE names none of $(RELEASE_NAMES)"; exit 1; }
	@test -n "$(RELEASED_BUILD)" || { echo "released-sums: name the clean release build in RELEASED_BUILD"; exit 1; }
	@! git ls-files --error-unmatch $(call release_sums,$(SUMS_RELEASE)) > /dev/null 2>&1 || \
	  { echo "released-sums: $(call release_sums,$(SUMS_RELEASE)) is committed"; exit 1; }
	tclsh tests/released.tcl write $(SUMS_RELEASE) $(call release_commit,$(filter $(SUMS_RELEASE):%,$(RELEASES))) $(RELEASED_BUILD) > $(call release_sums,$(SUMS_RELEASE)).new
	mv $(call release_sums,$(SUMS_RELEASE)).new $(call release_sums,$(SUMS_RELEASE))

# The check must pass on a scratch copy of the checkout and the build, and fail on each copy that
# differs by one byte, in every release that holds the changed item: in the RTL, in a released row
# of the record and in a released netlist, and in a source, rows and netlist that only release 1.2
# holds, in C0's ECO (releases 1.3 and 1.4) and rows (release 1.3), in C1's fix and rows (release
# 1.4), and in a D0 flow setting and the D0 partition's netlist (release 1.5), which D0's later change
# left as released. A file added to the grade's patch folder must fail too.
RELEASED_CASE := $(abspath $(BUILD))/released_case
RELEASED_BUILD_FILES := $(sort $(shell awk '$$1 == "build" { print $$2 }' $(RELEASED_SUMS) 2> /dev/null))

# $(call released_copy,NAME)
define released_copy
	rm -rf $(RELEASED_CASE)/$(1)
	mkdir -p $(RELEASED_CASE)/$(1)/root $(RELEASED_CASE)/$(1)/build
	cp -r --parents rtl eco model tb designs constraints flow signoff runs $(RELEASED_CASE)/$(1)/root/
	for path in $(RELEASED_BUILD_FILES); do \
	  mkdir -p $(RELEASED_CASE)/$(1)/build/$$(dirname $$path); \
	  ln -s $(abspath $(BUILD))/$$path $(RELEASED_CASE)/$(1)/build/$$path; \
	done
endef

# a build file of the copy made a file of its own, so that a byte of it can change
# $(call released_own_copy,NAME,PATH)
define released_own_copy
	rm $(RELEASED_CASE)/$(1)/build/$(2)
	cp $(BUILD)/$(2) $(RELEASED_CASE)/$(1)/build/$(2)
endef

# $(call released_fails,NAME,CHANGED,RELEASES)
define released_fails
	@if $(call released_check,$(RELEASED_CASE)/$(1)/root,$(RELEASED_CASE)/$(1)/build) > $(RELEASED_CASE)/$(1).log 2>&1; then \
	  echo "check-released-case: the check passed a changed $(2)"; exit 1; \
	fi
	@grep -E '^(FAIL|RELEASED)' $(RELEASED_CASE)/$(1).log
	@test $$(grep -c '^FAIL' $(RELEASED_CASE)/$(1).log) -eq $(3) && test $$(grep '^FAIL' $(RELEASED_CASE)/$(1).log | grep -cvF -- '$(2)') -eq 0 || \
	  { echo "check-released-case: the check failed, but not on $(2) alone in each release that holds it"; exit 1; }
endef

check-released-case:
	@test -n "$(RELEASED_BUILD_FILES)" || { echo "check-released-case: no build line in $(RELEASED_SUMS)"; exit 1; }
	$(call released_copy,same)
	@$(call released_check,$(RELEASED_CASE)/same/root,$(RELEASED_CASE)/same/build) > $(RELEASED_CASE)/same.log 2>&1 || \
	  { cat $(RELEASED_CASE)/same.log; echo "check-released-case: the unchanged copy failed"; exit 1; }
	@grep '^RELEASED' $(RELEASED_CASE)/same.log

	$(call released_copy,rtl)
	tclsh tests/cases/flip_byte.tcl $(RELEASED_CASE)/rtl/root/rtl/bpu_predict.sv '^module'
	$(call released_fails,rtl,rtl/bpu_predict.sv,5)

	$(call released_copy,record)
	tclsh tests/cases/flip_byte.tcl $(RELEASED_CASE)/record/root/runs/signoff.csv '^bpu_b1,'
	$(call released_fails,record,rows of bpu_b1,2)

	$(call released_copy,netlist)
	$(call released_own_copy,netlist,bpu/synth/bpu.v)
	tclsh tests/cases/flip_byte.tcl $(RELEASED_CASE)/netlist/build/bpu/synth/bpu.v '^module'
	$(call released_fails,netlist,bpu/synth/bpu.v,2)

	$(call released_copy,source_1080)
	tclsh tests/cases/flip_byte.tcl $(RELEASED_CASE)/source_1080/root/flow/bpu_1080/config.mk '^export SDC_FILE'
	$(call released_fails,source_1080,flow/bpu_1080/config.mk,1)

	$(call released_copy,record_1080)
	tclsh tests/cases/flip_byte.tcl $(RELEASED_CASE)/record_1080/root/runs/signoff.csv '^bpu_1080,'
	$(call released_fails,record_1080,rows of bpu_1080,1)

	$(call released_copy,netlist_1080)
	$(call released_own_copy,netlist_1080,bpu_1080/synth/bpu.v)
	tclsh tests/cases/flip_byte.tcl $(RELEASED_CASE)/netlist_1080/build/bpu_1080/synth/bpu.v '^module'
	$(call released_fails,netlist_1080,bpu_1080/synth/bpu.v,1)

	$(call released_copy,patch_1080)
	mkdir -p $(RELEASED_CASE)/patch_1080/root/eco/1080
	cp eco/b1/rtl.patch $(RELEASED_CASE)/patch_1080/root/eco/1080/hub.patch
	$(call released_fails,patch_1080,eco/1080/hub.patch,1)
	$(call released_copy,source_c0)
	tclsh tests/cases/flip_byte.tcl $(RELEASED_CASE)/source_c0/root/eco/c0.tcl '^read_db'
	$(call released_fails,source_c0,eco/c0.tcl,2)

	$(call released_copy,record_c0)
	tclsh tests/cases/flip_byte.tcl $(RELEASED_CASE)/record_c0/root/runs/signoff.csv '^bpu_c0,'
	$(call released_fails,record_c0,rows of bpu_c0,1)
	$(call released_copy,source_c1)
	tclsh tests/cases/flip_byte.tcl $(RELEASED_CASE)/source_c1/root/eco/c1.tcl '^read_db'
	$(call released_fails,source_c1,eco/c1.tcl,1)

	$(call released_copy,record_c1)
	tclsh tests/cases/flip_byte.tcl $(RELEASED_CASE)/record_c1/root/runs/signoff.csv '^bpu_c1,'
	$(call released_fails,record_c1,rows of bpu_c1,1)

	$(call released_copy,source_d0)
	tclsh tests/cases/flip_byte.tcl $(RELEASED_CASE)/source_d0/root/flow/bpu_d0/route.mk '^export'
	$(call released_fails,source_d0,flow/bpu_d0/route.mk,1)

	$(call released_copy,netlist_d0)
	$(call released_own_copy,netlist_d0,bpu_table_d0/synth/bpu_table.v)
	tclsh tests/cases/flip_byte.tcl $(RELEASED_CASE)/netlist_d0/build/bpu_table_d0/synth/bpu_table.v '^module'
	$(call released_fails,netlist_d0,bpu_table_d0/synth/bpu_table.v,1)
	@echo "check-released-case: the check passes the unchanged copy and fails on each changed item, as it must"
