# revision D0: C1's RTL, model and bench with the patches of eco/d0/ applied after C1's, in a copy of its own
D0_DIR := $(abspath $(BUILD))/bpu_d0
D0_SRC := $(BUILD)/bpu_d0/src
D0_SRC_STAMP := $(D0_SRC)/.patched
D0_PATCHES := $(C1_PATCHES) $(sort $(wildcard eco/d0/*.patch))
D0_TABLE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bpu_table_d0.json"))["files"]))' 2> /dev/null)
D0_HUB_RTL := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/bpu_table_d0.json"))["bench"]["files"] if "/rtl/" in f))' 2> /dev/null)
D0_RTL := $(D0_TABLE_RTL) $(D0_HUB_RTL)

# As for B1, only files whose content changed are replaced.
.PHONY: d0-src
d0-src: $(D0_SRC_STAMP)

$(D0_SRC_STAMP): $(wildcard rtl/*.sv model/*.sv tb/*.sv) $(D0_PATCHES)
	rm -rf $(D0_DIR)/src.new
	mkdir -p $(D0_DIR)/src.new $(D0_SRC)
	cp -r rtl model tb $(D0_DIR)/src.new/
	for patch in $(D0_PATCHES); do patch -s -p1 -d $(D0_DIR)/src.new < $$patch || exit 1; done
	rsync -r --checksum --delete --exclude .patched $(D0_DIR)/src.new/ $(D0_SRC)/
	rm -rf $(D0_DIR)/src.new
	touch $@

$(D0_RTL): $(D0_SRC_STAMP)
	@test -f $@

# the D0 bench: C1's runs on the D0 copy
D0_TB_BUILD = $(BUILD)/bpu_d0/tb
D0_TB_SOURCES = $(D0_RTL) $(sort $(wildcard tb/macros/*.sv tb/cells/*.sv)) \
	$(addprefix $(D0_SRC)/,model/bpu_ref_pkg.sv tb/bpu_tb_pkg.sv tb/bpu_tb.sv tb/bpu_tb_checks.sv)

# The bench's top is named in a file read after this one, so the model is a pattern on it.
.PHONY: bench-d0
.SECONDEXPANSION:

$(D0_TB_BUILD)/V%: $(D0_SRC_STAMP)
	mkdir -p $(@D)
	$(call sim_build,$(@D),$*,BPU_B1 BPU_C1,$(D0_SRC)/tb,$(D0_TB_SOURCES)) > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; exit 1)

bench-d0: $$(D0_TB_BUILD)/V$$(TB_TOP)
	@status=0; \
	for run in $(TB_RUNS); do \
	  log=$(D0_TB_BUILD)/$$run.log; \
	  $(call sim_run,$(D0_TB_BUILD),$(TB_TOP),+test=$$run +period_ns=$(TB_PERIOD)) > $$log 2>&1; \
	  if $(call tb_passed,$$log); then echo "pass $$run"; else echo "FAIL $$run"; status=1; fi; \
	  grep '^FIGURE' $$log | sed 's/^/  /'; \
	done; \
	exit $$status

# the D0 partition, synthesized from the copy with the released constraints
# The clock gate wrapper comes with the D0 patch, so the copy is also synthesized without it.
TABLE_D0_SDC := constraints/bpu_table_func.sdc
TABLE_D0_SHIFT_SDC := constraints/bpu_table_shift_d0.sdc
TABLE_D0_SYNTH_RTL = $(filter-out %/bpu_clock_gate.sv,$(D0_TABLE_RTL)) $(wildcard $(D0_SRC)/rtl/bpu_clock_gate.sv)

.PHONY: synth-table-d0
synth-table-d0: $(TABLE_D0_NETLIST)

$(TABLE_D0_NETLIST): $(TABLE_D0_SYNTH_RTL) $(TABLE_D0_SDC) tools/synth.tcl
	mkdir -p $(TABLE_D0_DIR)/synth
	rm -f $(TABLE_D0_DIR)/synth/run.json
	$(call TABLE_D0_SYNTHESIZE,$(TABLE_D0_DIR)/synth,$(D0_SRC)/rtl) > $(TABLE_D0_DIR)/synth/synth.log 2>&1 || (tail -20 $(TABLE_D0_DIR)/synth/synth.log; exit 1)

$(TABLE_D0_RESULTS)/1_2_yosys.v: $(TABLE_D0_NETLIST)
	mkdir -p $(TABLE_D0_RESULTS)
	cp $< $@
	rm -f $(TABLE_D0_RESULTS)/1_synth.odb

$(TABLE_D0_RESULTS)/1_2_yosys.sdc: $(TABLE_D0_SDC)
	mkdir -p $(TABLE_D0_RESULTS)
	cp $< $@
	rm -f $(TABLE_D0_RESULTS)/1_synth.odb

.PHONY: gp-table-d0 place-table-d0 cts-table-d0 grt-table-d0 route-table-d0 final-table-d0
gp-table-d0: $(TABLE_D0_RESULTS)/1_2_yosys.v $(TABLE_D0_RESULTS)/1_2_yosys.sdc
	$(TABLE_D0_ORFS) $(TABLE_D0_RESULTS)/3_3_place_gp.odb

# the placed SDC too, which the stage report reads
place-table-d0: gp-table-d0
	$(TABLE_D0_ORFS) $(TABLE_D0_RESULTS)/3_place.odb $(TABLE_D0_RESULTS)/3_place.sdc

cts-table-d0: place-table-d0
	$(TABLE_D0_ORFS) $(TABLE_D0_RESULTS)/4_cts.odb

grt-table-d0: cts-table-d0
	$(TABLE_D0_ORFS) $(TABLE_D0_RESULTS)/5_1_grt.odb

route-table-d0: grt-table-d0
	$(TABLE_D0_ORFS) $(TABLE_D0_RESULTS)/5_route.odb

# As for the released partition, a second GDS of the same layout is not written.
final-table-d0: route-table-d0
	if [ ! -f $(TABLE_D0_RESULTS)/6_final.gds ] || [ $(TABLE_D0_RESULTS)/5_route.odb -nt $(TABLE_D0_RESULTS)/6_final.gds ]; then \
	  $(TABLE_D0_ORFS) finish; \
	fi

# slack, hold, cells, utilization and threshold mix of a saved stage, both corners
TABLE_D0_STAGE ?= 5_1_grt
.PHONY: report-table-d0
report-table-d0:
	TABLE_RESULTS_DIR=$(TABLE_D0_RESULTS) TABLE_STAGE=$(TABLE_D0_STAGE) \
	  TABLE_STAGE_SDC=$(TABLE_D0_RESULTS)/$(if $(filter 3_%,$(TABLE_D0_STAGE)),3_place,$(if $(filter 4_%,$(TABLE_D0_STAGE)),4_cts,$(if $(filter 5_%,$(TABLE_D0_STAGE)),5_1_grt,6_final))).sdc \
	  TABLE_RC_FILE=flow/scripts/bpu_table_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(call TABLE_D0_ROUTER_SCRIPT,flow/bpu_table_1080/report.tcl) > $(TABLE_D0_DIR)/report_$(TABLE_D0_STAGE).log 2>&1 || (tail -20 $(TABLE_D0_DIR)/report_$(TABLE_D0_STAGE).log; exit 1)
	grep -E '^(stage|worst|tns|threshold|hold buffers|Total )' $(TABLE_D0_DIR)/report_$(TABLE_D0_STAGE).log

# picture of the routed partition for the run record
.PHONY: picture-table-d0
picture-table-d0: $(TABLE_D0_SPARE_RESULTS)/6_final.gds
	PICTURE_DEF=$(TABLE_D0_SPARE_RESULTS)/6_final.def PICTURE_FILE=$(abspath runs/bpu_table_d0.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/bpu_table_picture.tcl > $(TABLE_D0_DIR)/picture.log 2>&1 || (tail -20 $(TABLE_D0_DIR)/picture.log; exit 1)

# the clock gates' enable setup against each gate's own clock arrival, and the setup of the registers
# that later gates would take, slow corner with the sign-off's derate; a negative enable setup fails
.PHONY: enables-table-d0
enables-table-d0: $(TABLE_D0_SPARE_RESULTS)/6_final.gds
	ENABLES_GATE_COUNT=$(D0_TABLE_GATES) ENABLES_NETLIST=$(TABLE_D0_SPARE_RESULTS)/6_final.v ENABLES_SPEF=$(TABLE_D0_SPARE_RESULTS)/6_final.spef ENABLES_SDC=$(TABLE_D0_SDC) \
	  sta -no_splash -exit flow/bpu_table_d0/enables.tcl > $(TABLE_D0_DIR)/enables.log 2>&1 || (tail -n 5 $(TABLE_D0_DIR)/enables.log; exit 1)
	grep -E '^(enables|group)' $(TABLE_D0_DIR)/enables.log

# C0's spares by the spare ECO on the routed partition, with spare flops on ungated leaves only; no
# start cell is moved, resized or removed
TABLE_D0_SPARE_START = $(TABLE_D0_RESULTS)/6_final.odb
TABLE_D0_VIEWS = $(TABLE_D0_DIR)/views
TABLE_D0_ABSTRACT_RESULTS = $(TABLE_D0_DIR)/abstract/orfs/results/asap7/bpu_table/base

.PHONY: spares-table-d0 final-spares-table-d0 views-table-d0
spares-table-d0: $(TABLE_D0_SPARE_RESULTS)/5_route.odb

# the ECO runs again only when the content of one of its inputs changes
$(TABLE_D0_DIR)/spares.sums: final-table-d0 eco/spares.tcl flow/spare_regions.tcl
	sha256sum $(TABLE_D0_SPARE_START) eco/spares.tcl flow/spare_regions.tcl > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TABLE_D0_SPARE_RESULTS)/5_route.odb: $(TABLE_D0_DIR)/spares.sums
	rm -rf $(TABLE_D0_SPARE_DIR)/orfs
	mkdir -p $(TABLE_D0_SPARE_RESULTS) $(TABLE_D0_SPARE_DIR)/orfs/logs/asap7/bpu_table/base
	$(call TABLE_D0_SPARE_ECO,$(TABLE_D0_SPARE_START)) > $(TABLE_D0_SPARE_DIR)/eco.log 2>&1 || (tail -30 $(TABLE_D0_SPARE_DIR)/eco.log; exit 1)
	grep -E "^(spare plan|spares|spare flop|clock leaves|clock arrivals|nets routed|registers at)" $(TABLE_D0_SPARE_DIR)/eco.log | grep -v "^spare flop"

final-spares-table-d0: $(TABLE_D0_SPARE_RESULTS)/6_final.gds

$(TABLE_D0_SPARE_RESULTS)/6_final.gds: $(TABLE_D0_SPARE_RESULTS)/5_route.odb
	$(TABLE_D0_SPARE_ORFS) do-finish > $(TABLE_D0_SPARE_DIR)/final.log 2>&1 || (tail -30 $(TABLE_D0_SPARE_DIR)/final.log; exit 1)
	$(TABLE_D0_SPARE_ORFS) do-gds > $(TABLE_D0_SPARE_DIR)/gds.log 2>&1 || (tail -30 $(TABLE_D0_SPARE_DIR)/gds.log; exit 1)

# hand-off views of the D0 partition, each corner in a session of its own, as for C0's
views-table-d0: $(TABLE_D0_VIEWS)/bpu_table.gds

$(TABLE_D0_VIEWS)/bpu_table.gds: $(TABLE_D0_SPARE_RESULTS)/6_final.gds
	rm -rf $(TABLE_D0_ABSTRACT_RESULTS) $(TABLE_D0_VIEWS)
	mkdir -p $(TABLE_D0_ABSTRACT_RESULTS) $(TABLE_D0_VIEWS)
	cp $(TABLE_D0_SPARE_RESULTS)/6_final.odb $(TABLE_D0_SPARE_RESULTS)/6_final.spef $(TABLE_D0_ABSTRACT_RESULTS)/
	grep -v set_driving_cell $(TABLE_D0_SDC) > $(TABLE_D0_ABSTRACT_RESULTS)/6_final.sdc
	for corner in slow typical fast; do \
	  $(call TABLE_D0_ABSTRACT,$$corner) > $(TABLE_D0_DIR)/abstract/$$corner.log 2>&1 || { tail -20 $(TABLE_D0_DIR)/abstract/$$corner.log; exit 1; }; \
	  cp $(TABLE_D0_ABSTRACT_RESULTS)/bpu_table_$$corner.lib $(TABLE_D0_VIEWS)/; \
	done
	cp $(TABLE_D0_ABSTRACT_RESULTS)/bpu_table.lef $(TABLE_D0_VIEWS)/
	cp $(TABLE_D0_SPARE_RESULTS)/6_final.v $(TABLE_D0_VIEWS)/bpu_table.v
	cp $(TABLE_D0_SPARE_RESULTS)/6_final.spef $(TABLE_D0_VIEWS)/bpu_table.spef
	grep -v set_driving_cell $(TABLE_D0_SDC) > $(TABLE_D0_VIEWS)/bpu_table.sdc
	cp $(TABLE_D0_SPARE_RESULTS)/6_final.gds $@
