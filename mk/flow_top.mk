TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bpu.json"))["files"]))')
TOP_SDC := constraints/bpu_func.sdc constraints/bpu_shift.sdc
TOP_FLOW := flow/bpu/config.mk $(addprefix flow/bpu/,pins.tcl macros.tcl pdn.tcl regions.tcl scan_stitch.tcl clock_trunk.tcl) flow/scripts/bpu_table_scan_swap.tcl

# partition views: the routed partition's once they are written, else the provisional abstract
ifneq ($(wildcard $(TABLE_VIEWS_DIR)/bpu_table.lef),)
TOP_TABLE_VIEWS ?= $(TABLE_VIEWS_DIR)
else
TOP_TABLE_VIEWS ?= $(TOP_ABSTRACT_RESULTS)
endif
TOP_TABLE_LIB := $(wildcard $(TOP_TABLE_VIEWS)/bpu_table_slow.lib)
TOP_ABSTRACT_STAGE ?= 3_place

.PHONY: synth-top
synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(TOP_TABLE_LIB)
	mkdir -p $(TOP_SYNTH_DIR)
	rm -f $(TOP_SYNTH_DIR)/run.json
	$(call TOP_SYNTHESIZE,$(TOP_SYNTH_DIR),$(TOP_TABLE_LIB),$(TOP_RTL)) > $(TOP_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(TOP_SYNTH_DIR)/synth.log; exit 1)

# provisional abstract of the partition from a stage of its run
# The views are written without the SDC's driving cell, whose delay a timing model would add to every arc.
.PHONY: abstract-top-table
abstract-top-table:
	mkdir -p $(TOP_ABSTRACT_RESULTS)
	rm -f $(TOP_ABSTRACT_RESULTS)/*
	cp $(TABLE_RESULTS)/$(TOP_ABSTRACT_STAGE).odb $(TOP_ABSTRACT_RESULTS)/
	grep -v set_driving_cell constraints/bpu_table_func.sdc > $(TOP_ABSTRACT_RESULTS)/$(TOP_ABSTRACT_STAGE).sdc
	for corner in slow fast typical; do $(call TOP_ABSTRACT,$(TOP_ABSTRACT_STAGE),$$corner) > $(TOP_ABSTRACT_DIR)/abstract_$$corner.log 2>&1 || (tail -20 $(TOP_ABSTRACT_DIR)/abstract_$$corner.log; exit 1) || exit 1; done

# The stock flow is told that its netlist is old, so the stages of an older netlist, constraint or
# flow script are removed here.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) constraints/bpu_func.sdc $(TOP_FLOW) $(TOP_TABLE_LIB)
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/[1-9]_*.odb $(TOP_RESULTS)/[1-9]_*.sdc $(TOP_RESULTS)/*.def
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/bpu_func.sdc $@

.PHONY: floorplan-top gp-top place-top timing-top
floorplan-top: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) TABLE_VIEWS=$(TOP_TABLE_VIEWS) $(TOP_RESULTS)/2_floorplan.odb

gp-top: floorplan-top
	$(TOP_ORFS) TABLE_VIEWS=$(TOP_TABLE_VIEWS) $(TOP_RESULTS)/3_3_place_gp.odb

place-top: gp-top
	$(TOP_ORFS) TABLE_VIEWS=$(TOP_TABLE_VIEWS) $(TOP_RESULTS)/3_place.odb

# clock tree to GDS
# Settings and hooks of these stages are in flow/bpu/route.mk; after a change, the results of the
# stage that it touches and of those after it are removed by hand, and the flow goes on from there.
.PHONY: cts-top grt-top route-top final-top
cts-top: place-top
	$(TOP_ORFS) TABLE_VIEWS=$(TOP_TABLE_VIEWS) $(TOP_RESULTS)/4_cts.odb

grt-top: cts-top
	$(TOP_ORFS) TABLE_VIEWS=$(TOP_TABLE_VIEWS) $(TOP_RESULTS)/5_1_grt.odb

route-top: grt-top
	$(TOP_ORFS) TABLE_VIEWS=$(TOP_TABLE_VIEWS) $(TOP_RESULTS)/5_route.odb

final-top: route-top
	if [ ! -f $(TOP_RESULTS)/6_final.gds ] || [ $(TOP_RESULTS)/5_route.odb -nt $(TOP_RESULTS)/6_final.gds ]; then \
	  $(TOP_ORFS) TABLE_VIEWS=$(TOP_TABLE_VIEWS) finish; \
	fi

# picture of the routed top for the run records
.PHONY: picture-top
picture-top: final-top
	PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_FILE=$(abspath runs/bpu.png) TABLE_VIEWS=$(TOP_TABLE_VIEWS) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/bpu/picture.tcl > $(TOP_DIR)/picture.log 2>&1 || (tail -20 $(TOP_DIR)/picture.log; exit 1)

# the routed top without its nets, showing the partitions, the checkpoint macros and the hub's cells
.PHONY: picture-top-placement
picture-top-placement: final-top
	mkdir -p $(TOP_DIR)/picture_placement
	PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_WORK=$(TOP_DIR)/picture_placement PICTURE_FILE=$(abspath runs/bpu_top.png) \
	  TABLE_VIEWS=$(TOP_TABLE_VIEWS) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/bpu/picture_placement.tcl > $(TOP_DIR)/picture_placement.log 2>&1 || (tail -20 $(TOP_DIR)/picture_placement.log; exit 1)

# placed timing at the slow corner
timing-top: place-top
	PROJECT_DIR=$(CURDIR) TABLE_VIEWS=$(TOP_TABLE_VIEWS) RESULTS_DIR=$(TOP_RESULTS) $(call TOP_ROUTER_SCRIPT,flow/bpu/placed_timing.tcl) > $(TOP_DIR)/placed_timing.log 2>&1 || (tail -20 $(TOP_DIR)/placed_timing.log; exit 1)

# the placed database as a DEF, for the early sign-off run
.PHONY: def-top early-top
def-top: place-top
	STAGE=3_place RESULTS_DIR=$(TOP_RESULTS) $(call TOP_ROUTER_SCRIPT,flow/bpu/write_def.tcl) > $(TOP_DIR)/write_def.log 2>&1 || (tail -20 $(TOP_DIR)/write_def.log; exit 1)

early-top: def-top
	signoff run signoff/bpu.toml --early $(TOP_RESULTS)/3_place.def -D table_views=$(patsubst $(CURDIR)/%,%,$(TOP_TABLE_VIEWS))
