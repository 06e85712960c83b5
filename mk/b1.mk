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

# The top's constraints and partition view are set in a file read after this one.
.SECONDEXPANSION:
$(B1_NETLIST): $(B1_RTL) $$(TOP_SDC) tools/synth_top.tcl $$(TOP_TABLE_LIB)
	mkdir -p $(B1_SYNTH_DIR)
	rm -f $(B1_SYNTH_DIR)/run.json
	$(call TOP_SYNTHESIZE,$(B1_SYNTH_DIR),$(TOP_TABLE_LIB),$(B1_RTL)) > $(B1_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(B1_SYNTH_DIR)/synth.log; exit 1)

# revision B1, an ECO on the routed B0 top with the partitions' A0 views
# The ECO runs again only when the content of one of its inputs changes: the checksums file is
# rewritten only then.
B1_START ?= $(B0_RESULTS)/6_final.odb
B1_RESULTS := $(B1_DIR)/orfs/results/asap7/bpu/base
B1_LOGS := $(B1_DIR)/orfs/logs/asap7/bpu/base
B1_ECO_INPUTS := $(B1_START) $(B1_SCRIPT) constraints/bpu_func_b0.sdc constraints/bpu_shift_b0.sdc

# B0's final database comes with its GDS
$(B0_RESULTS)/6_final.odb: $(B0_RESULTS)/6_final.gds ;

.PHONY: eco-b1 final-b1 equiv-b1
eco-b1: $(B1_RESULTS)/5_route.odb

$(B1_DIR)/eco.sums: $(B1_ECO_INPUTS)
	mkdir -p $(B1_DIR)
	sha256sum $^ > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B1_RESULTS)/5_route.odb: $(B1_DIR)/eco.sums
	rm -rf $(B1_DIR)/orfs
	mkdir -p $(B1_RESULTS) $(B1_LOGS)
	$(call B1_ECO,$(abspath $(B1_START))) > $(B1_DIR)/eco.log 2>&1 || (tail -30 $(B1_DIR)/eco.log; exit 1)
	grep -E '^(CTRL|new cells|nets routed|wiring faults|clock arrivals|paths through|cells:)' $(B1_DIR)/eco.log

# final database, DEF, netlist and parasitics, then the merged GDS, by the flow's own last steps,
# and the synthesized B1 RTL that the sign-off proves the layout against
final-b1: $(B1_RESULTS)/6_final.gds $(B1_NETLIST)

$(B1_RESULTS)/6_final.gds: $(B1_RESULTS)/5_route.odb
	$(B1_ORFS) do-finish > $(B1_DIR)/final.log 2>&1 || (tail -30 $(B1_DIR)/final.log; exit 1)
	$(B1_ORFS) do-gds > $(B1_DIR)/gds.log 2>&1 || (tail -30 $(B1_DIR)/gds.log; exit 1)

# B1's final netlist proved equal to the synthesized B1 RTL
equiv-b1: $(B1_RESULTS)/6_final.gds $(B1_NETLIST)
	$(B1_EQUIVALENCE)

# ECO checks of B1 against B0, with the top's limit of 1% and the TBL_DIS registers as the only new
# clock sinks; without that list the clock comparison must fail
B1_ECO_CHECKS = $(MAKE) --no-print-directory eco-clocks eco-size ECO_DIR=$(B1_DIR)/eco \
  ECO_A0_TOP_DB=$(B0_RESULTS)/6_final.odb ECO_B0_TOP_DB=$(B1_RESULTS)/6_final.odb ECO_TOP_LIMIT=1

.PHONY: eco-checks-b1
eco-checks-b1: $(B1_RESULTS)/6_final.gds
	$(B1_ECO_CHECKS) ECO_ADDED_SINKS='u_axi.table_disable_q*'
	@if $(B1_ECO_CHECKS) > $(B1_DIR)/eco/unlisted.log 2>&1; then \
	  echo "eco-checks-b1: the clock comparison passed B1 without its list of new sinks"; exit 1; \
	fi
	@echo "eco-checks-b1: without the list of new sinks: $$(grep 'CLOCK COMPARISON' $(B1_DIR)/eco/clocks_top.log)"

# paths that B1 changes, in the B0 and B1 layouts, with each sign-off run's parasitics, and every added
# cell's worst paths in B1
B1_TIMING_B0 := $(B0_RESULTS)/6_final.odb $(BUILD)/signoff/bpu_b0/parasitics
B1_TIMING_B1 := $(B1_RESULTS)/6_final.odb $(BUILD)/signoff/bpu_b1/parasitics

.PHONY: timing-b1
timing-b1:
	mkdir -p $(B1_DIR)/timing
	for layout in B0 B1; do \
	  set -- $$( [ $$layout = B0 ] && echo $(B1_TIMING_B0) || echo $(B1_TIMING_B1) ); \
	  for corner in slow fast; do \
	    spef=$$2/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	    start=$$( [ $$layout = B1 ] && echo $(B0_RESULTS)/6_final.def ); \
	    B1_TIMING_CORNER=$$corner B1_TIMING_DATABASE=$$1 B1_TIMING_SPEF=$$spef B1_TIMING_TABLE_VIEWS=$(TOP_TABLE_VIEWS) \
	      B1_TIMING_START_DEF=$$start $(call B0_ROUTER_SCRIPT,eco/b1_timing.tcl) > $(B1_DIR)/timing/$${layout}_$$corner.log 2>&1 || { tail -20 $(B1_DIR)/timing/$${layout}_$$corner.log; exit 1; }; \
	    grep '^b1-timing' $(B1_DIR)/timing/$${layout}_$$corner.log | grep -v ' added ' | sed "s/^b1-timing/$$layout/"; \
	  done; \
	done

# scan flush of B1's layout, whose chain 7 holds the five TBL_DIS registers more than B0's
.PHONY: scan-flush-b1
scan-flush-b1: $(B1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory scan-flush SCAN_LEVEL=top SCAN_NETLIST=$(B1_RESULTS)/6_final.v \
	  SCAN_PARTITION_NETLIST=$(TABLE_FINAL_NETLIST) SCAN_DIR=$(B1_DIR)/scan

# picture of the changed region for the ECO's record, the added cells in red
.PHONY: picture-b1
picture-b1: $(B1_RESULTS)/6_final.gds
	mkdir -p $(B1_DIR)/picture
	PICTURE_DEF=$(B1_RESULTS)/6_final.def PICTURE_ECO_LOG=$(B1_DIR)/eco.log PICTURE_WORK=$(B1_DIR)/picture \
	  PICTURE_FILE=$(abspath runs/bpu_b1_eco.png) TABLE_VIEWS=$(TOP_TABLE_VIEWS) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/bpu/picture_b1.tcl > $(B1_DIR)/picture.log 2>&1 || (tail -20 $(B1_DIR)/picture.log; exit 1)
