# table partition of the 1,080 MHz grade, from synthesis at the grade's period
TABLE1080_SDC := constraints/bpu_table_1080_func.sdc

.PHONY: synth-table-1080
synth-table-1080: $(TABLE1080_NETLIST)

$(TABLE1080_NETLIST): $(TABLE_RTL) $(TABLE1080_SDC) tools/synth.tcl
	mkdir -p $(TABLE1080_DIR)/synth
	rm -f $(TABLE1080_DIR)/synth/run.json
	$(call TABLE1080_SYNTHESIZE,$(TABLE1080_DIR)/synth,$(TABLE1080_SDC)) > $(TABLE1080_DIR)/synth/synth.log 2>&1 || (tail -20 $(TABLE1080_DIR)/synth/synth.log; exit 1)

$(TABLE1080_RESULTS)/1_2_yosys.v: $(TABLE1080_NETLIST)
	mkdir -p $(TABLE1080_RESULTS)
	cp $< $@
	rm -f $(TABLE1080_RESULTS)/1_synth.odb

$(TABLE1080_RESULTS)/1_2_yosys.sdc: $(TABLE1080_SDC)
	mkdir -p $(TABLE1080_RESULTS)
	cp $< $@
	rm -f $(TABLE1080_RESULTS)/1_synth.odb

.PHONY: gp-table-1080 place-table-1080 cts-table-1080 grt-table-1080 route-table-1080 final-table-1080
gp-table-1080: $(TABLE1080_RESULTS)/1_2_yosys.v $(TABLE1080_RESULTS)/1_2_yosys.sdc
	$(TABLE1080_ORFS) $(TABLE1080_RESULTS)/3_3_place_gp.odb

place-table-1080: gp-table-1080
	$(TABLE1080_ORFS) $(TABLE1080_RESULTS)/3_place.odb

cts-table-1080: place-table-1080
	$(TABLE1080_ORFS) $(TABLE1080_RESULTS)/4_cts.odb

grt-table-1080: cts-table-1080
	$(TABLE1080_ORFS) $(TABLE1080_RESULTS)/5_1_grt.odb

route-table-1080: grt-table-1080
	$(TABLE1080_ORFS) $(TABLE1080_RESULTS)/5_route.odb

# As for the released partition, a second GDS of the same layout is not written.
final-table-1080: route-table-1080
	if [ ! -f $(TABLE1080_RESULTS)/6_final.gds ] || [ $(TABLE1080_RESULTS)/5_route.odb -nt $(TABLE1080_RESULTS)/6_final.gds ]; then \
	  $(TABLE1080_ORFS) finish; \
	fi

# slack, hold, cells, utilization and threshold mix of a saved stage, both corners
TABLE1080_STAGE ?= 5_1_grt
.PHONY: report-table-1080
report-table-1080:
	TABLE_RESULTS_DIR=$(TABLE1080_RESULTS) TABLE_STAGE=$(TABLE1080_STAGE) \
	  TABLE_STAGE_SDC=$(TABLE1080_RESULTS)/$(if $(filter 3_%,$(TABLE1080_STAGE)),3_place,$(if $(filter 4_%,$(TABLE1080_STAGE)),4_cts,$(if $(filter 5_%,$(TABLE1080_STAGE)),5_1_grt,6_final))).sdc \
	  TABLE_RC_FILE=flow/scripts/bpu_table_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(call TABLE1080_ROUTER_SCRIPT,flow/bpu_table_1080/report.tcl) > $(TABLE1080_DIR)/report_$(TABLE1080_STAGE).log 2>&1 || (tail -20 $(TABLE1080_DIR)/report_$(TABLE1080_STAGE).log; exit 1)
	grep -E '^(stage|worst|tns|threshold|hold buffers|Total )' $(TABLE1080_DIR)/report_$(TABLE1080_STAGE).log

# worst slack by path class on the final netlist and extracted parasitics
.PHONY: classes-table-1080
classes-table-1080: final-table-1080
	$(call path_classes,table_1080,bpu_table,$(TABLE1080_SDC),$(TABLE1080_RESULTS)/6_final.v,$(TABLE1080_RESULTS)/6_final.spef)

# placement checks, floorplan and scan targets, and the early sign-off on the placed DEF
TABLE1080_PLACED_DEF := $(TABLE1080_DIR)/placed.def

.PHONY: check-table-1080 early-table-1080
check-table-1080: place-table-1080
	TABLE_CHECK_DB=$(TABLE1080_RESULTS)/3_place.odb TABLE_CHECK_DEF=$(TABLE1080_PLACED_DEF) \
	  TABLE_SDC_FILE=$(TABLE1080_SDC) \
	  $(call TABLE1080_ROUTER_SCRIPT,flow/scripts/bpu_table_check.tcl) > $(TABLE1080_DIR)/check.log 2>&1 || (grep -E 'FAIL|Error' $(TABLE1080_DIR)/check.log; exit 1)
	grep -E '^(wns|tns)' $(TABLE1080_DIR)/check.log
	CHECK_FLOORPLAN_STAGE=placed CHECK_FLOORPLAN_DEF=$(TABLE1080_PLACED_DEF) openroad -exit -no_init tests/check_floorplan.tcl
	$(MAKE) --no-print-directory early-table-1080

early-table-1080:
	signoff run signoff/bpu_table_1080.toml --early $(TABLE1080_PLACED_DEF) --out $(abspath $(BUILD))/signoff/early.bpu_table_1080

.PHONY: check-final-table-1080
check-final-table-1080: final-table-1080
	CHECK_FLOORPLAN_STAGE=final CHECK_FLOORPLAN_DEF=$(TABLE1080_RESULTS)/6_final.def openroad -exit -no_init tests/check_floorplan.tcl

# hand-off views of the routed partition, each corner in a session of its own, without the SDC's
# driving cell. This is the level's build target, and the level's sign-off runs the locked bench on the
# grade's copy of the sources, so the copy is made here too.
TABLE1080_ABSTRACT_RESULTS := $(TABLE1080_DIR)/abstract/orfs/results/asap7/bpu_table/base

.PHONY: views-table-1080
views-table-1080: final-table-1080 src-1080
	if [ -f $(TABLE1080_VIEWS_DIR)/bpu_table.gds ] && [ ! $(TABLE1080_RESULTS)/6_final.gds -nt $(TABLE1080_VIEWS_DIR)/bpu_table.gds ]; then \
	  echo "views-table-1080: the views are current"; exit 0; \
	fi; \
	$(MAKE) --no-print-directory views-table-1080-write

.PHONY: views-table-1080-write
views-table-1080-write:
	rm -rf $(TABLE1080_ABSTRACT_RESULTS) $(TABLE1080_VIEWS_DIR)
	mkdir -p $(TABLE1080_ABSTRACT_RESULTS) $(TABLE1080_VIEWS_DIR)
	cp $(TABLE1080_RESULTS)/6_final.odb $(TABLE1080_RESULTS)/6_final.spef $(TABLE1080_ABSTRACT_RESULTS)/
	grep -v set_driving_cell $(TABLE1080_SDC) > $(TABLE1080_ABSTRACT_RESULTS)/6_final.sdc
	for corner in slow typical fast; do \
	  $(call TABLE1080_ABSTRACT,$$corner) > $(TABLE1080_DIR)/abstract/$$corner.log 2>&1 || { tail -20 $(TABLE1080_DIR)/abstract/$$corner.log; exit 1; }; \
	  cp $(TABLE1080_ABSTRACT_RESULTS)/bpu_table_$$corner.lib $(TABLE1080_VIEWS_DIR)/; \
	done
	cp $(TABLE1080_ABSTRACT_RESULTS)/bpu_table.lef $(TABLE1080_VIEWS_DIR)/
	cp $(TABLE1080_RESULTS)/6_final.gds $(TABLE1080_VIEWS_DIR)/bpu_table.gds
	cp $(TABLE1080_RESULTS)/6_final.v $(TABLE1080_VIEWS_DIR)/bpu_table.v
	cp $(TABLE1080_RESULTS)/6_final.spef $(TABLE1080_VIEWS_DIR)/bpu_table.spef
	grep -v set_driving_cell $(TABLE1080_SDC) > $(TABLE1080_VIEWS_DIR)/bpu_table.sdc

# picture of the routed partition for the run record
.PHONY: picture-table-1080
picture-table-1080: final-table-1080
	PICTURE_DEF=$(TABLE1080_RESULTS)/6_final.def PICTURE_FILE=$(abspath runs/bpu_table_1080.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/bpu_table_picture.tcl > $(TABLE1080_DIR)/picture.log 2>&1 || (tail -20 $(TABLE1080_DIR)/picture.log; exit 1)
