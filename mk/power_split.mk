# where the power goes: each level's power by unit and register group, and the enable duty from RTL
POWER_SPLIT_OUT := $(abspath $(BUILD))/power
POWER_SPLIT_DIR := $(abspath $(BUILD))/power_split
POWER_SPLIT_RUNS := $(abspath $(BUILD))/signoff
POWER_SPLIT_MACROS := fakeram_256x64=3.0 fakeregfile_64x64=6.0
POWER_DUTY_TO_NS := 5256
POWER_DUTY_PERIOD_NS := 1.041667

.PHONY: power-split power-duty power-split-case

# the partition of each top counts at its own table 0 run's power_mw; D0's runs are split where they
# have been made, and set unit by unit beside B1's
power-split: power-basis
	mkdir -p $(POWER_SPLIT_OUT)
	rm -f $(POWER_SPLIT_OUT)/split_table0_d0.txt $(POWER_SPLIT_OUT)/split_top_d0.txt $(POWER_SPLIT_OUT)/units_*_b1_d0.txt
	for name in table0_b1 table0_c1; do \
	  tclsh tests/power_split.tcl $(POWER_SPLIT_RUNS)/power.$$name table $(POWER_SPLIT_MACROS) \
	    > $(POWER_SPLIT_OUT)/split_$$name.txt || exit 1; \
	done
	for revision in b1 c1; do \
	  figure=$$(tclsh tests/power_split.tcl --figure $(POWER_SPLIT_RUNS)/power.table0_$$revision power_mw) || exit 1; \
	  tclsh tests/power_split.tcl $(POWER_SPLIT_RUNS)/power.top_$$revision top $(POWER_SPLIT_MACROS) bpu_table=$$figure \
	    > $(POWER_SPLIT_OUT)/split_top_$$revision.txt || exit 1; \
	done
	if [ -f $(POWER_SPLIT_RUNS)/power.table0_d0/report.json ]; then \
	  tclsh tests/power_split.tcl $(POWER_SPLIT_RUNS)/power.table0_d0 table $(POWER_SPLIT_MACROS) \
	    > $(POWER_SPLIT_OUT)/split_table0_d0.txt || exit 1; \
	  tclsh tests/power_compare.tcl units B1 $(POWER_SPLIT_OUT)/split_table0_b1.txt D0 $(POWER_SPLIT_OUT)/split_table0_d0.txt \
	    > $(POWER_SPLIT_OUT)/units_table0_b1_d0.txt || exit 1; \
	fi
	if [ -f $(POWER_SPLIT_RUNS)/power.top_d0/report.json ]; then \
	  figure=$$(tclsh tests/power_split.tcl --figure $(POWER_SPLIT_RUNS)/power.table0_d0 power_mw) || exit 1; \
	  tclsh tests/power_split.tcl $(POWER_SPLIT_RUNS)/power.top_d0 top $(POWER_SPLIT_MACROS) bpu_table=$$figure \
	    > $(POWER_SPLIT_OUT)/split_top_d0.txt || exit 1; \
	  tclsh tests/power_compare.tcl units B1 $(POWER_SPLIT_OUT)/split_top_b1.txt D0 $(POWER_SPLIT_OUT)/split_top_d0.txt \
	    > $(POWER_SPLIT_OUT)/units_top_b1_d0.txt || exit 1; \
	fi
	@echo "written $(POWER_SPLIT_OUT)/split_*.txt and units_*.txt"

# D0's split by unit beside B1's, table 0 and the top, whose runs are made first where missing; the split
# runs after them, since it leaves D0 out where its runs are not there
.PHONY: power-split-d0
power-split-d0: power-basis power-top-d0
	$(MAKE) --no-print-directory power-split
	@for level in table0 top; do \
	  test -f $(POWER_SPLIT_OUT)/units_$${level}_b1_d0.txt || { echo "power-split-d0: no D0 power run of $$level, make power-top-d0"; exit 1; }; \
	  cat $(POWER_SPLIT_OUT)/units_$${level}_b1_d0.txt; \
	done

# table 0's B1 run with instances.tsv cut short, which the split must refuse
power-split-case:
	rm -rf $(POWER_SPLIT_DIR)/case
	mkdir -p $(POWER_SPLIT_DIR)/case/power
	cd $(POWER_SPLIT_RUNS)/power.table0_b1 && cp --parents report.json activity/activity.tcl layout/final.v $(POWER_SPLIT_DIR)/case/
	head -n 20000 $(POWER_SPLIT_RUNS)/power.table0_b1/power/instances.tsv > $(POWER_SPLIT_DIR)/case/power/instances.tsv
	if tclsh tests/power_split.tcl $(POWER_SPLIT_DIR)/case table $(POWER_SPLIT_MACROS) > $(POWER_SPLIT_DIR)/case.log 2>&1; then \
	  echo "FAIL the split accepted a truncated instances.tsv"; exit 1; \
	fi
	grep -q 'instances.tsv lacks' $(POWER_SPLIT_DIR)/case.log || (tail -n 3 $(POWER_SPLIT_DIR)/case.log; exit 1)
	@echo "pass the split refuses a truncated instances.tsv: $$(tail -n 1 $(POWER_SPLIT_DIR)/case.log)"

# The binary is named here, because TB_TOP is set by a later include. Unpacked arrays are traced up to
# 64 elements, so that the 40 queue entries are in the trace.
POWER_DUTY_BUILD := $(POWER_SPLIT_DIR)/duty

$(POWER_DUTY_BUILD)/Vbpu_tb: SIM_FLAGS += --trace --trace-max-array 64
$(POWER_DUTY_BUILD)/Vbpu_tb: $(C1_SRC_STAMP) tests/power_duty.sv tests/power_duty.vlt
	mkdir -p $(@D)
	$(call sim_build,$(@D),$(TB_TOP),BPU_B1 BPU_C1,$(C1_SRC)/tb,tests/power_duty.vlt $(C1_TB_SOURCES) tests/power_duty.sv) > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; exit 1)

power-duty: $(POWER_DUTY_BUILD)/Vbpu_tb
	mkdir -p $(POWER_SPLIT_OUT)
	$(call sim_run,$(POWER_DUTY_BUILD),$(TB_TOP),+test=workload +period_ns=$(POWER_DUTY_PERIOD_NS) +dump=$(POWER_DUTY_BUILD)/workload.vcd) > $(POWER_DUTY_BUILD)/workload.log 2>&1
	$(call tb_passed,$(POWER_DUTY_BUILD)/workload.log) || (tail -n 20 $(POWER_DUTY_BUILD)/workload.log; exit 1)
	tclsh tests/power_duty.tcl $(POWER_DUTY_BUILD)/workload.vcd $(POWER_DUTY_TO_NS) > $(POWER_SPLIT_OUT)/duty.txt
	@echo "written $(POWER_SPLIT_OUT)/duty.txt"
