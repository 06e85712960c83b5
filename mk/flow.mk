TABLE_RTL := rtl/bpu_pkg.sv rtl/bpu_sram_bank.sv $(wildcard rtl/bpu_table*.sv)
TABLE_SDC := constraints/bpu_table_func.sdc constraints/bpu_table_shift.sdc

.PHONY: synth-table
synth-table: $(TABLE_NETLIST)

$(TABLE_NETLIST): $(TABLE_RTL) $(TABLE_SDC) tools/synth.tcl
	mkdir -p $(TABLE_SYNTH_DIR)
	rm -f $(TABLE_SYNTH_DIR)/run.json
	$(call TABLE_SYNTHESIZE,$(TABLE_SYNTH_DIR),$(TABLE_UQ_DEPTH)) > $(TABLE_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(TABLE_SYNTH_DIR)/synth.log; exit 1)

# a new netlist restarts the flow from its first stage
$(TABLE_RESULTS)/1_2_yosys.v: $(TABLE_NETLIST)
	mkdir -p $(TABLE_RESULTS)
	cp $< $@
	rm -f $(TABLE_RESULTS)/1_synth.odb

$(TABLE_RESULTS)/1_2_yosys.sdc: constraints/bpu_table_func.sdc
	mkdir -p $(TABLE_RESULTS)
	cp $< $@
	rm -f $(TABLE_RESULTS)/1_synth.odb

.PHONY: gp-table place-table cts-table grt-table route-table final-table
gp-table: $(TABLE_RESULTS)/1_2_yosys.v $(TABLE_RESULTS)/1_2_yosys.sdc
	$(TABLE_ORFS) $(TABLE_RESULTS)/3_3_place_gp.odb

place-table: gp-table
	$(TABLE_ORFS) $(TABLE_RESULTS)/3_place.odb

cts-table: place-table
	$(TABLE_ORFS) $(TABLE_RESULTS)/4_cts.odb

grt-table: cts-table
	$(TABLE_ORFS) $(TABLE_RESULTS)/5_1_grt.odb

route-table: grt-table
	$(TABLE_ORFS) $(TABLE_RESULTS)/5_route.odb

# The final steps stamp the time into the GDS, so they run only when the routed database is newer:
# a second GDS of the same layout would no longer be the one that the sign-off judged.
final-table: route-table
	if [ ! -f $(TABLE_RESULTS)/6_final.gds ] || [ $(TABLE_RESULTS)/5_route.odb -nt $(TABLE_RESULTS)/6_final.gds ]; then \
	  $(TABLE_ORFS) finish; \
	fi

# slack, hold, cells and utilization of a saved stage, both corners
TABLE_STAGE ?= 5_1_grt
.PHONY: report-table
report-table:
	TABLE_RESULTS_DIR=$(TABLE_RESULTS) TABLE_STAGE=$(TABLE_STAGE) \
	  TABLE_STAGE_SDC=$(TABLE_RESULTS)/$(if $(filter 3_%,$(TABLE_STAGE)),3_place,$(if $(filter 4_%,$(TABLE_STAGE)),4_cts,$(if $(filter 5_%,$(TABLE_STAGE)),5_1_grt,6_final))).sdc \
	  TABLE_RC_FILE=flow/scripts/bpu_table_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(call TABLE_ROUTER_SCRIPT,flow/scripts/bpu_table_report.tcl) > $(TABLE_DIR)/report_$(TABLE_STAGE).log 2>&1 || (tail -20 $(TABLE_DIR)/report_$(TABLE_STAGE).log; exit 1)
	grep -E '^(stage|worst|tns)' $(TABLE_DIR)/report_$(TABLE_STAGE).log

TABLE_PLACED_DEF := $(TABLE_DIR)/placed.def

.PHONY: check-table early-table
check-table: place-table
	TABLE_CHECK_DB=$(TABLE_RESULTS)/3_place.odb TABLE_CHECK_DEF=$(TABLE_PLACED_DEF) \
	  TABLE_SDC_FILE=constraints/bpu_table_func.sdc \
	  $(call TABLE_ROUTER_SCRIPT,flow/scripts/bpu_table_check.tcl) > $(TABLE_DIR)/check.log 2>&1 || (grep -E 'FAIL|Error' $(TABLE_DIR)/check.log; exit 1)
	grep -E '^(wns|tns)' $(TABLE_DIR)/check.log
	CHECK_FLOORPLAN_STAGE=placed CHECK_FLOORPLAN_DEF=$(TABLE_PLACED_DEF) openroad -exit -no_init tests/check_floorplan.tcl
	$(MAKE) --no-print-directory early-table

early-table:
	signoff run signoff/bpu_table.toml --early $(TABLE_PLACED_DEF)

# utilization, keep-outs, pins and chain of the routed partition
.PHONY: check-final-table
check-final-table: final-table
	CHECK_FLOORPLAN_STAGE=final CHECK_FLOORPLAN_DEF=$(TABLE_RESULTS)/6_final.def openroad -exit -no_init tests/check_floorplan.tcl

.PHONY: equiv-table
equiv-table: $(TABLE_NETLIST)
	$(TABLE_EQUIVALENCE)

# hand-off views of the routed partition, each corner in a session of its own
# The views are written without the SDC's driving cell, whose delay a timing model would add to every arc.
TABLE_VIEWS_DIR := $(TABLE_DIR)/views
TABLE_ABSTRACT_RESULTS := $(TABLE_DIR)/abstract/orfs/results/asap7/bpu_table/base

.PHONY: views-table
views-table: final-table
	if [ -f $(TABLE_VIEWS_DIR)/bpu_table.gds ] && [ ! $(TABLE_RESULTS)/6_final.gds -nt $(TABLE_VIEWS_DIR)/bpu_table.gds ]; then \
	  echo "views-table: the views are current"; exit 0; \
	fi; \
	$(MAKE) --no-print-directory views-table-write

.PHONY: views-table-write
views-table-write:
	rm -rf $(TABLE_ABSTRACT_RESULTS) $(TABLE_VIEWS_DIR)
	mkdir -p $(TABLE_ABSTRACT_RESULTS) $(TABLE_VIEWS_DIR)
	cp $(TABLE_RESULTS)/6_final.odb $(TABLE_RESULTS)/6_final.spef $(TABLE_ABSTRACT_RESULTS)/
	grep -v set_driving_cell constraints/bpu_table_func.sdc > $(TABLE_ABSTRACT_RESULTS)/6_final.sdc
	for corner in slow typical fast; do \
	  $(call TABLE_ABSTRACT,$$corner) > $(TABLE_DIR)/abstract/$$corner.log 2>&1 || { tail -20 $(TABLE_DIR)/abstract/$$corner.log; exit 1; }; \
	  cp $(TABLE_ABSTRACT_RESULTS)/bpu_table_$$corner.lib $(TABLE_VIEWS_DIR)/; \
	done
	cp $(TABLE_ABSTRACT_RESULTS)/bpu_table.lef $(TABLE_VIEWS_DIR)/
	cp $(TABLE_RESULTS)/6_final.gds $(TABLE_VIEWS_DIR)/bpu_table.gds
	cp $(TABLE_RESULTS)/6_final.v $(TABLE_VIEWS_DIR)/bpu_table.v
	cp $(TABLE_RESULTS)/6_final.spef $(TABLE_VIEWS_DIR)/bpu_table.spef
	grep -v set_driving_cell constraints/bpu_table_func.sdc > $(TABLE_VIEWS_DIR)/bpu_table.sdc

# picture of the routed partition for the run records
.PHONY: picture-table
picture-table: final-table
	PICTURE_DEF=$(TABLE_RESULTS)/6_final.def PICTURE_FILE=$(abspath runs/bpu_table.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/bpu_table_picture.tcl > $(TABLE_DIR)/picture.log 2>&1 || (tail -20 $(TABLE_DIR)/picture.log; exit 1)
