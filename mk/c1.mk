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

# The bench's top is named in a file read after this one, so the model is a pattern on it.
.PHONY: bench-c1
.SECONDEXPANSION:

$(C1_TB_BUILD)/V%: $(C1_SRC_STAMP)
	mkdir -p $(@D)
	$(call sim_build,$(@D),$*,BPU_B1 BPU_C1,$(C1_SRC)/tb,$(C1_TB_SOURCES)) > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; exit 1)

bench-c1: $$(C1_TB_BUILD)/V$$(TB_TOP)
	@status=0; \
	for run in $(TB_RUNS); do \
	  log=$(C1_TB_BUILD)/$$run.log; \
	  $(call sim_run,$(C1_TB_BUILD),$(TB_TOP),+test=$$run +period_ns=$(TB_PERIOD)) > $$log 2>&1; \
	  if $(call tb_passed,$$log); then echo "pass $$run"; else echo "FAIL $$run"; status=1; fi; \
	  grep '^FIGURE' $$log | sed 's/^/  /'; \
	done; \
	exit $$status

# the C1 RTL, synthesized as B1's is, which the sign-off proves the layout against
C1_SYNTH_DIR := $(C1_DIR)/synth
C1_NETLIST := $(C1_SYNTH_DIR)/bpu.v

.PHONY: synth-c1
synth-c1: $(C1_NETLIST)

$(C1_NETLIST): $(C1_RTL) $$(TOP_SDC) tools/synth_top.tcl $$(TOP_TABLE_LIB)
	mkdir -p $(C1_SYNTH_DIR)
	rm -f $(C1_SYNTH_DIR)/run.json
	$(call TOP_SYNTHESIZE,$(C1_SYNTH_DIR),$(TOP_TABLE_LIB),$(C1_RTL)) > $(C1_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(C1_SYNTH_DIR)/synth.log; exit 1)

# the allocation select of C1, synthesized to the spare types
C1_PATCH_DIR := $(C1_DIR)/patch
C1_PATCH_NETLIST := $(C1_PATCH_DIR)/bpu_c1_allocate.v

.PHONY: patch-c1 eco-c1 final-c1
patch-c1: $(C1_PATCH_NETLIST)

$(C1_PATCH_NETLIST): eco/c1_allocate.sv eco/c1_allocate.sdc tools/synth_spares.tcl
	mkdir -p $(C1_PATCH_DIR)
	rm -f $(C1_PATCH_DIR)/run.json
	$(call C1_PATCH_SYNTHESIZE,$(C1_PATCH_DIR)) > $(C1_PATCH_DIR)/synth.log 2>&1 || (tail -20 $(C1_PATCH_DIR)/synth.log; exit 1)

# the metal-only ECO on the routed C0 top
C1_START ?= $(C0_RESULTS)/6_final.odb

eco-c1: $(C1_RESULTS)/5_route.odb

$(C1_DIR)/eco.sums: $(C1_START) eco/c1.tcl $(C1_PATCH_NETLIST)
	mkdir -p $(C1_DIR)
	sha256sum $^ > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(C1_RESULTS)/5_route.odb: $(C1_DIR)/eco.sums
	rm -rf $(C1_DIR)/orfs
	mkdir -p $(C1_RESULTS) $(C1_DIR)/orfs/logs/asap7/bpu/base
	$(call C1_ECO,$(abspath $(C1_START)),$(abspath $(C1_PATCH_NETLIST))) > $(C1_DIR)/eco.log 2>&1 || (tail -30 $(C1_DIR)/eco.log; exit 1)
	grep -E '^(table|select|mapped|timing|cells:|worst)' $(C1_DIR)/eco.log

final-c1: $(C1_RESULTS)/6_final.gds $(C1_NETLIST)

$(C1_RESULTS)/6_final.gds: $(C1_RESULTS)/5_route.odb
	$(C1_ORFS) do-finish > $(C1_DIR)/final.log 2>&1 || (tail -30 $(C1_DIR)/final.log; exit 1)
	$(C1_ORFS) do-gds > $(C1_DIR)/gds.log 2>&1 || (tail -30 $(C1_DIR)/gds.log; exit 1)
