# revision C1: B1's RTL, model and bench with the patches of eco/c1/ applied after B1's, in a copy of its own
C1_DIR := $(abspath $(BUILD))/bpu_c1
C1_SRC := $(BUILD)/bpu_c1/src
C1_SRC_STAMP := $(C1_SRC)/.patched
C1_PATCHES := $(B1_PATCHES) $(sort $(wildcard eco/c1/*.patch))
C1_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bpu_c1.json"))["files"]))' 2> /dev/null)

# As for B1, only files whose content changed are replaced.
.PHONY: c1-src
c1-src: $(C1_SRC_STAMP)

$(C1_SRC_STAMP): $(wildcard rtl/*.sv model/*.sv tb/*.sv) $(C1_PATCHES)
	rm -rf $(C1_DIR)/src.new
	mkdir -p $(C1_DIR)/src.new $(C1_SRC)
	cp -r rtl model tb $(C1_DIR)/src.new/
	for patch in $(C1_PATCHES); do patch -s -p1 -d $(C1_DIR)/src.new < $$patch || exit 1; done
	rsync -r --checksum --delete --exclude .patched $(C1_DIR)/src.new/ $(C1_SRC)/
	rm -rf $(C1_DIR)/src.new
	touch $@

$(C1_RTL): $(C1_SRC_STAMP)
	@test -f $@

# the C1 bench: B1's runs on the C1 copy, with the C1 cases built in
C1_TB_BUILD = $(BUILD)/bpu_c1/tb
C1_TB_SOURCES = $(C1_RTL) $(sort $(wildcard tb/macros/*.sv tb/cells/*.sv)) \
	$(addprefix $(C1_SRC)/,model/bpu_ref_pkg.sv tb/bpu_tb_pkg.sv tb/bpu_tb.sv tb/bpu_tb_checks.sv)

.PHONY: bench-c1

$(C1_TB_BUILD)/V$(TB_TOP): $(C1_SRC_STAMP)
	mkdir -p $(@D)
	$(call sim_build,$(@D),$(TB_TOP),BPU_B1 BPU_C1,$(C1_SRC)/tb,$(C1_TB_SOURCES)) > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; exit 1)

bench-c1: $(C1_TB_BUILD)/V$(TB_TOP)
	@status=0; \
	for run in $(TB_RUNS); do \
	  log=$(C1_TB_BUILD)/$$run.log; \
	  $(call sim_run,$(C1_TB_BUILD),$(TB_TOP),+test=$$run +period_ns=$(TB_PERIOD)) > $$log 2>&1; \
	  if $(call tb_passed,$$log); then echo "pass $$run"; else echo "FAIL $$run"; status=1; fi; \
	  grep '^FIGURE' $$log | sed 's/^/  /'; \
	done; \
	exit $$status
