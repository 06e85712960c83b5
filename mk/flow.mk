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

.PHONY: gp-table place-table
gp-table: $(TABLE_RESULTS)/1_2_yosys.v $(TABLE_RESULTS)/1_2_yosys.sdc
	$(TABLE_ORFS) $(TABLE_RESULTS)/3_3_place_gp.odb

place-table: gp-table
	$(TABLE_ORFS) $(TABLE_RESULTS)/3_place.odb

TABLE_PLACED_DEF := $(TABLE_DIR)/placed.def

.PHONY: check-table early-table
check-table: place-table
	TABLE_CHECK_DB=$(TABLE_RESULTS)/3_place.odb TABLE_CHECK_DEF=$(TABLE_PLACED_DEF) \
	  TABLE_SDC_FILE=constraints/bpu_table_func.sdc \
	  $(call TABLE_ROUTER_SCRIPT,flow/scripts/bpu_table_check.tcl) > $(TABLE_DIR)/check.log 2>&1 || (grep -E 'FAIL|Error' $(TABLE_DIR)/check.log; exit 1)
	grep -E '^(wns|tns)' $(TABLE_DIR)/check.log
	CHECK_FLOORPLAN_DEF=$(TABLE_PLACED_DEF) openroad -exit -no_init tests/check_floorplan.tcl
	$(MAKE) --no-print-directory early-table

early-table:
	signoff run signoff/bpu_table.toml --early $(TABLE_PLACED_DEF)

.PHONY: equiv-table
equiv-table: $(TABLE_NETLIST)
	$(TABLE_EQUIVALENCE)
