# revision B1: the frozen RTL, model and bench with the patches of eco/b1/ applied to a copy
B1_DIR := $(abspath $(BUILD))/bpu_b1
B1_SRC := $(BUILD)/bpu_b1/src
B1_SRC_STAMP := $(B1_SRC)/.patched
B1_PATCHES := $(sort $(wildcard eco/b1/*.patch))
B1_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bpu_b1.json"))["files"]))')
B1_SYNTH_DIR := $(B1_DIR)/synth
B1_NETLIST := $(B1_SYNTH_DIR)/bpu.v

# The copy is made afresh in a scratch folder and only files whose content changed are replaced,
# so that a new checkout or an unchanged patch does not start synthesis again.
.PHONY: b1-src synth-b1
b1-src: $(B1_SRC_STAMP)

$(B1_SRC_STAMP): $(wildcard rtl/*.sv model/*.sv tb/*.sv) $(B1_PATCHES)
	rm -rf $(B1_DIR)/src.new
	mkdir -p $(B1_DIR)/src.new $(B1_SRC)
	cp -r rtl model tb $(B1_DIR)/src.new/
	for patch in $(B1_PATCHES); do patch -s -p1 -d $(B1_DIR)/src.new < $$patch || exit 1; done
	rsync -r --checksum --delete --exclude .patched $(B1_DIR)/src.new/ $(B1_SRC)/
	rm -rf $(B1_DIR)/src.new
	touch $@

$(B1_RTL): $(B1_SRC_STAMP)
	@test -f $@

synth-b1: $(B1_NETLIST)

$(B1_NETLIST): $(B1_RTL) $(TOP_SDC) tools/synth_top.tcl $(TOP_TABLE_LIB)
	mkdir -p $(B1_SYNTH_DIR)
	rm -f $(B1_SYNTH_DIR)/run.json
	$(call TOP_SYNTHESIZE,$(B1_SYNTH_DIR),$(TOP_TABLE_LIB),$(B1_RTL)) > $(B1_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(B1_SYNTH_DIR)/synth.log; exit 1)
