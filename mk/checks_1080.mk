# own checks of the 1,080 MHz grade, as A0 has them, on the grade's partition and top
GRADE_CHECKS := check-final-table-1080 check-targets-table-1080 check-targets-1080 check-clocks-table-1080 check-clocks-1080 \
  flat-timing-1080 scan-flush-table-1080 scan-flush-1080 xcheck-1080 check-pin-list-1080 check-pin-list-case

# utilization, SLVT share, pin sides and layers of the partition
.PHONY: check-targets-table-1080 check-targets-1080
check-targets-table-1080: $(TABLE1080_RESULTS)/6_final.def
	mkdir -p $(TARGETS_DIR)
	CHECK_TARGETS_DEF=$< CHECK_TARGETS_FLOW_CONFIG=flow/bpu_table_1080/config.mk \
	  openroad -exit -no_init tests/check_targets.tcl > $(TARGETS_DIR)/targets_table_1080.log 2>&1; \
	  status=$$?; $(call TARGETS_SHOW,$(TARGETS_DIR)/targets_table_1080.log); exit $$status

# channels, SLVT share, layers and pin sides of the top, with the update bus where B1 has it
check-targets-1080: $(TOP1080_RESULTS)/6_final.def
	mkdir -p $(TARGETS_DIR)
	CHECK_TARGETS_DEF=$< CHECK_TARGETS_UPDATE_EDGE=south CHECK_TARGETS_TABLE_LEF=$(TOP1080_TABLE_VIEWS)/bpu_table.lef \
	  CHECK_TARGETS_FLOW_CONFIG=flow/bpu_1080/config.mk \
	  openroad -exit -no_init tests/check_targets.tcl > $(TARGETS_DIR)/targets_1080.log 2>&1; \
	  status=$$?; $(call TARGETS_SHOW,$(TARGETS_DIR)/targets_1080.log); exit $$status

# clock insertion, skew, port registers, banks and clock-path slew, windows at the grade's period
.PHONY: check-clocks-table-1080 check-clocks-1080
check-clocks-table-1080: $(TABLE1080_RESULTS)/6_final.def
	$(call check_clocks,table_1080,$<,constraints/bpu_table_1080_func.sdc,constraints/bpu_table_shift.sdc)

check-clocks-1080: $(TOP1080_RESULTS)/6_final.def
	$(call check_clocks,1080,$<,constraints/bpu_1080_func.sdc,constraints/bpu_shift_b0.sdc,$(TOP1080_TABLE_VIEWS))

# the grade's top netlist and parasitics with its partition's under each instance, both modes and corners
FLAT_1080 = FLAT_TABLE_NETLIST=$(TABLE1080_RESULTS)/6_final.v FLAT_TABLE_SPEF=$(TABLE1080_RESULTS)/6_final.spef \
  FLAT_TOP_NETLIST=$(TOP1080_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP1080_RESULTS)/6_final.spef

.PHONY: flat-timing-1080
flat-timing-1080: $(TOP1080_RESULTS)/6_final.v $(TOP1080_RESULTS)/6_final.spef $(TABLE1080_RESULTS)/6_final.v $(TABLE1080_RESULTS)/6_final.spef
	$(call flat_timing,1080,bpu,constraints/bpu_1080_func.sdc,constraints/bpu_shift_b0.sdc,$(FLAT_1080))

# scan flush of each level's routed netlist
.PHONY: scan-flush-table-1080 scan-flush-1080
scan-flush-table-1080:
	$(MAKE) --no-print-directory scan-flush SCAN_LEVEL=table SCAN_NETLIST=$(TABLE1080_RESULTS)/6_final.v \
	  SCAN_DIR=$(SELFCHECK_DIR)/scan_table_1080

scan-flush-1080:
	$(MAKE) --no-print-directory scan-flush SCAN_LEVEL=top SCAN_NETLIST=$(TOP1080_RESULTS)/6_final.v \
	  SCAN_PARTITION_NETLIST=$(TABLE1080_RESULTS)/6_final.v SCAN_DIR=$(SELFCHECK_DIR)/scan_1080

# four-state run of the grade's RTL copy after both resets
.PHONY: xcheck-1080
xcheck-1080: XCHECK_RTL_DIR = $(GRADE_SRC)/rtl
xcheck-1080: src-1080
	$(call xcheck,1080,$(XCHECK_RTL) $(SELFCHECK_MODELS) tests/xcheck.sv)

# The grade replaces B1 on the chip, so its pin list must give every pin as B1's does.
GRADE_PIN_REFERENCE := handoff/pins_B1.rst
GRADE_PIN_LIST ?= $(HANDOFF_PIN_DIR)/pins_1080.rst

.PHONY: check-pin-list-1080 check-pin-list-case
check-pin-list-1080:
	@test -f $(GRADE_PIN_LIST) || { echo "check-pin-list-1080: no $(GRADE_PIN_LIST), run make handoff-1080"; exit 1; }
	tclsh tests/compare_pins.tcl $(GRADE_PIN_REFERENCE) $(GRADE_PIN_LIST)

# The comparison must pass B0's list, whose pins B1 kept, and fail on B1's with req_valid moved by one
# track (0.216 um) along the north edge.
PINS_CASE := $(abspath $(BUILD))/pins_case

check-pin-list-case:
	mkdir -p $(PINS_CASE)
	tclsh tests/compare_pins.tcl $(GRADE_PIN_REFERENCE) handoff/pins_B0.rst > $(PINS_CASE)/same.log 2>&1 || \
	  { cat $(PINS_CASE)/same.log; echo "check-pin-list-case: B0's pins failed against B1's"; exit 1; }
	awk -F', ' 'BEGIN { OFS = ", " } $$1 == "   req_valid" { $$5 = sprintf("%.3f", $$5 + 0.216) } { print }' \
	  $(GRADE_PIN_REFERENCE) > $(PINS_CASE)/pins_moved.rst
	@diff $(GRADE_PIN_REFERENCE) $(PINS_CASE)/pins_moved.rst | grep '^[<>]'
	@if tclsh tests/compare_pins.tcl $(GRADE_PIN_REFERENCE) $(PINS_CASE)/pins_moved.rst > $(PINS_CASE)/moved.log 2>&1; then \
	  echo "check-pin-list-case: the comparison passed a moved pin"; exit 1; \
	fi
	@cat $(PINS_CASE)/moved.log
	@grep -qx 'FAIL req_valid x: .*' $(PINS_CASE)/moved.log && test $$(grep -c '^FAIL' $(PINS_CASE)/moved.log) -eq 1 || \
	  { echo "check-pin-list-case: the comparison failed, but not on the moved pin alone"; exit 1; }
	@echo "check-pin-list-case: the comparison passes B0's pins and fails on one moved pin, as it must"
