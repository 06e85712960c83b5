# top of the 1,080 MHz grade, built from synthesis on the grade's partition views
TOP1080_TABLE_VIEWS ?= $(abspath $(BUILD))/bpu_table_1080/views
TOP1080_TABLE_LIB := $(TOP1080_TABLE_VIEWS)/bpu_table_slow.lib
TOP1080_SDC := constraints/bpu_1080_func.sdc
TOP1080_FLOW := $(addprefix flow/bpu_1080/,config.mk route.mk pins.tcl def_pins.tcl) \
  $(addprefix flow/bpu/,macros.tcl pdn.tcl regions.tcl scan_stitch.tcl clock_trunk.tcl) flow/scripts/bpu_table_scan_swap.tcl
TOP1080_ORFS_VIEWS = $(TOP1080_ORFS) TABLE_VIEWS=$(TOP1080_TABLE_VIEWS)

.PHONY: synth-1080
synth-1080: $(TOP1080_NETLIST)

$(TOP1080_NETLIST): $(GRADE_RTL) $(TOP1080_SDC) tools/synth_top.tcl $(TOP1080_TABLE_LIB)
	mkdir -p $(TOP1080_SYNTH_DIR)
	rm -f $(TOP1080_SYNTH_DIR)/run.json
	$(call TOP1080_SYNTHESIZE,$(TOP1080_SYNTH_DIR),$(TOP1080_TABLE_LIB),$(TOP1080_SDC),$(GRADE_RTL)) > $(TOP1080_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(TOP1080_SYNTH_DIR)/synth.log; exit 1)

# The stock flow is told that its netlist is current, so the stages of an older netlist, constraint,
# partition view or flow script are removed here.
$(TOP1080_RESULTS)/1_2_yosys.v: $(TOP1080_NETLIST) $(TOP1080_SDC) $(TOP1080_FLOW) $(TOP1080_TABLE_LIB)
	mkdir -p $(TOP1080_RESULTS)
	rm -f $(TOP1080_RESULTS)/[1-9]_*.odb $(TOP1080_RESULTS)/[1-9]_*.sdc $(TOP1080_RESULTS)/*.def
	cp $< $@

$(TOP1080_RESULTS)/1_2_yosys.sdc: $(TOP1080_RESULTS)/1_2_yosys.v
	cp $(TOP1080_SDC) $@

# Settings and hooks of the clock tree and later stages are in flow/bpu_1080/route.mk; after a change,
# the results of the stage that it touches and of those after it are removed by hand.
.PHONY: place-1080 cts-1080 grt-1080 route-1080 final-1080
place-1080: $(TOP1080_RESULTS)/1_2_yosys.v $(TOP1080_RESULTS)/1_2_yosys.sdc
	$(TOP1080_ORFS_VIEWS) $(TOP1080_RESULTS)/3_place.odb

cts-1080: place-1080
	$(TOP1080_ORFS_VIEWS) $(TOP1080_RESULTS)/4_cts.odb

grt-1080: cts-1080
	$(TOP1080_ORFS_VIEWS) $(TOP1080_RESULTS)/5_1_grt.odb

route-1080: grt-1080
	$(TOP1080_ORFS_VIEWS) $(TOP1080_RESULTS)/5_route.odb

# GDS, DEF, netlist and parasitics by the flow's last steps
final-1080: route-1080
	if [ ! -f $(TOP1080_RESULTS)/6_final.gds ] || [ $(TOP1080_RESULTS)/5_route.odb -nt $(TOP1080_RESULTS)/6_final.gds ]; then \
	  $(TOP1080_ORFS_VIEWS) finish; \
	fi

# the routed top without its nets, as runs/bpu_top.png shows the released one
.PHONY: picture-1080
picture-1080: final-1080
	mkdir -p $(TOP1080_DIR)/picture
	PICTURE_DEF=$(TOP1080_RESULTS)/6_final.def PICTURE_WORK=$(TOP1080_DIR)/picture PICTURE_FILE=$(abspath runs/bpu_1080.png) \
	  TABLE_VIEWS=$(TOP1080_TABLE_VIEWS) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/bpu_1080/picture.tcl > $(TOP1080_DIR)/picture.log 2>&1 || (tail -20 $(TOP1080_DIR)/picture.log; exit 1)

# worst slack by path class of a saved stage, the partitions by their timing views
TOP1080_REPORT = REPORT_STAGE=$(1) REPORT_SDC=$(abspath $(TOP1080_SDC)) TABLE_VIEWS=$(TOP1080_TABLE_VIEWS) RESULTS_DIR=$(TOP1080_RESULTS) \
  LAYER_PARASITICS_FILE=$(abspath flow/bpu/rc.tcl) RELEASED_FLOW_DIR=$(abspath flow/bpu) RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  $(call TOP1080_ROUTER_SCRIPT,flow/bpu_1080/stage_report.tcl) > $(TOP1080_DIR)/report_$(1).log 2>&1 || (tail -20 $(TOP1080_DIR)/report_$(1).log; exit 1); \
  grep -E '^(classes|class|clock|cells) ' $(TOP1080_DIR)/report_$(1).log

.PHONY: report-1080
report-1080:
	$(call TOP1080_REPORT,$(STAGE))

# worst slack by path class of the routed top, flat with the partitions' netlists and parasitics
CLASS_RUN ?= top_1080
.PHONY: classes-1080
classes-1080: final-1080
	$(call path_classes,$(CLASS_RUN),bpu,$(TOP1080_SDC),$(TOP1080_TABLE_VIEWS)/bpu_table.v,$(TOP1080_TABLE_VIEWS)/bpu_table.spef,$(TOP1080_RESULTS)/6_final.v,$(TOP1080_RESULTS)/6_final.spef)

# the partitions' own clock insertion behind their clock pin, which the hub's tree is balanced to
.PHONY: table-insertion-1080
table-insertion-1080:
	TABLE_VIEWS=$(TOP1080_TABLE_VIEWS) sta -no_splash -exit flow/bpu_1080/table_insertion.tcl 2>&1 | grep '^partition registers'

# the routed top's pins against B1's, layer and rectangle of each
TOP1080_PIN_REFERENCE ?= $(B1_RESULTS)/6_final.def
.PHONY: check-pins-1080
check-pins-1080: final-1080
	tclsh flow/bpu_1080/check_pins.tcl $(TOP1080_PIN_REFERENCE) $(TOP1080_RESULTS)/6_final.def

# the placed database as a DEF, for the early sign-off run
.PHONY: def-1080 early-1080
def-1080: place-1080
	STAGE=3_place RESULTS_DIR=$(TOP1080_RESULTS) $(call TOP1080_ROUTER_SCRIPT,flow/bpu/write_def.tcl) > $(TOP1080_DIR)/write_def.log 2>&1 || (tail -20 $(TOP1080_DIR)/write_def.log; exit 1)

early-1080: def-1080
	signoff run signoff/bpu_1080.toml --early $(TOP1080_RESULTS)/3_place.def -D table_views=$(patsubst $(CURDIR)/%,%,$(TOP1080_TABLE_VIEWS))
