# own checks of revisions C0 and C1, as B1 has them, on the C0 partition and both tops
C_CHECKS := check-final-table-c0 check-targets-table-c0 check-targets-c0 check-targets-c1 \
  check-clocks-table-c0 check-clocks-c0 check-clocks-c1 flat-timing-c0 flat-timing-c1 \
  scan-flush-table-c0 scan-flush-c0 scan-flush-c1 xcheck-c0 xcheck-c1 \
  check-spares-table-c0 check-spares-c0 check-spares-c1 check-spares-case check-spare-scan-case \
  check-window-c0 check-window-c1 check-window-c-case check-pin-list-c0 check-pin-list-c1

# utilization, keep-outs, pins and the chain of the C0 partition, with its spare flops left out
.PHONY: check-final-table-c0 check-targets-table-c0 check-targets-c0 check-targets-c1
check-final-table-c0: $(TABLE_C0_RESULTS)/6_final.gds
	CHECK_FLOORPLAN_STAGE=final CHECK_FLOORPLAN_DEF=$(TABLE_C0_RESULTS)/6_final.def openroad -exit -no_init tests/check_floorplan.tcl

check-targets-table-c0: $(TABLE_C0_RESULTS)/6_final.gds
	mkdir -p $(TARGETS_DIR)
	CHECK_TARGETS_DEF=$(TABLE_C0_RESULTS)/6_final.def \
	  openroad -exit -no_init tests/check_targets.tcl > $(TARGETS_DIR)/targets_table_c0.log 2>&1; \
	  status=$$?; $(call TARGETS_SHOW,$(TARGETS_DIR)/targets_table_c0.log); exit $$status

# channels, SLVT share, layers and pin sides of both tops, with the update bus where B1 has it
check-targets-c0: $(C0_RESULTS)/6_final.gds
	mkdir -p $(TARGETS_DIR)
	CHECK_TARGETS_DEF=$(C0_RESULTS)/6_final.def CHECK_TARGETS_UPDATE_EDGE=south CHECK_TARGETS_TABLE_LEF=$(TABLE_C0_VIEWS)/bpu_table.lef \
	  openroad -exit -no_init tests/check_targets.tcl > $(TARGETS_DIR)/targets_c0.log 2>&1; \
	  status=$$?; $(call TARGETS_SHOW,$(TARGETS_DIR)/targets_c0.log); exit $$status

check-targets-c1: $(C1_RESULTS)/6_final.gds
	mkdir -p $(TARGETS_DIR)
	CHECK_TARGETS_DEF=$(C1_RESULTS)/6_final.def CHECK_TARGETS_UPDATE_EDGE=south CHECK_TARGETS_TABLE_LEF=$(TABLE_C0_VIEWS)/bpu_table.lef \
	  openroad -exit -no_init tests/check_targets.tcl > $(TARGETS_DIR)/targets_c1.log 2>&1; \
	  status=$$?; $(call TARGETS_SHOW,$(TARGETS_DIR)/targets_c1.log); exit $$status

# clock insertion, skew, port registers, banks and clock-path slew, with the spare flops as sinks
.PHONY: check-clocks-table-c0 check-clocks-c0 check-clocks-c1
check-clocks-table-c0: $(TABLE_C0_RESULTS)/6_final.gds
	$(call check_clocks,table_c0,$(TABLE_C0_RESULTS)/6_final.def,constraints/bpu_table_func.sdc,constraints/bpu_table_shift.sdc)

check-clocks-c0: $(C0_RESULTS)/6_final.gds
	$(call check_clocks,c0,$(C0_RESULTS)/6_final.def,constraints/bpu_func_b0.sdc,constraints/bpu_shift_b0.sdc,$(TABLE_C0_VIEWS))

check-clocks-c1: $(C1_RESULTS)/6_final.gds
	$(call check_clocks,c1,$(C1_RESULTS)/6_final.def,constraints/bpu_func_b0.sdc,constraints/bpu_shift_b0.sdc,$(TABLE_C0_VIEWS))

# both tops' netlists and parasitics with the C0 partition's under each instance, both modes and corners
FLAT_TABLE_C0 = FLAT_TABLE_NETLIST=$(TABLE_C0_RESULTS)/6_final.v FLAT_TABLE_SPEF=$(TABLE_C0_RESULTS)/6_final.spef
FLAT_C0 = $(FLAT_TABLE_C0) FLAT_TOP_NETLIST=$(C0_RESULTS)/6_final.v FLAT_TOP_SPEF=$(C0_RESULTS)/6_final.spef
FLAT_C1 = $(FLAT_TABLE_C0) FLAT_TOP_NETLIST=$(C1_RESULTS)/6_final.v FLAT_TOP_SPEF=$(C1_RESULTS)/6_final.spef

.PHONY: flat-timing-c0 flat-timing-c1
flat-timing-c0: $(C0_RESULTS)/6_final.gds $(TABLE_C0_RESULTS)/6_final.gds
	$(call flat_timing,c0,bpu,constraints/bpu_func_b0.sdc,constraints/bpu_shift_b0.sdc,$(FLAT_C0))

flat-timing-c1: $(C1_RESULTS)/6_final.gds $(TABLE_C0_RESULTS)/6_final.gds
	$(call flat_timing,c1,bpu,constraints/bpu_func_b0.sdc,constraints/bpu_shift_b0.sdc,$(FLAT_C1))

# scan flush of each routed netlist; the chains keep B1's lengths, spare flops aside
.PHONY: scan-flush-table-c0 scan-flush-c0 scan-flush-c1
scan-flush-table-c0: $(TABLE_C0_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory scan-flush SCAN_LEVEL=table SCAN_NETLIST=$(TABLE_C0_RESULTS)/6_final.v \
	  SCAN_DIR=$(SELFCHECK_DIR)/scan_table_c0

scan-flush-c0: $(C0_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory scan-flush SCAN_LEVEL=top SCAN_NETLIST=$(C0_RESULTS)/6_final.v \
	  SCAN_PARTITION_NETLIST=$(TABLE_C0_RESULTS)/6_final.v SCAN_DIR=$(SELFCHECK_DIR)/scan_c0

scan-flush-c1: $(C1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory scan-flush SCAN_LEVEL=top SCAN_NETLIST=$(C1_RESULTS)/6_final.v \
	  SCAN_PARTITION_NETLIST=$(TABLE_C0_RESULTS)/6_final.v SCAN_DIR=$(SELFCHECK_DIR)/scan_c1

# four-state run of each revision's RTL copy after both resets; C0's RTL is B1's
.PHONY: xcheck-c0 xcheck-c1
xcheck-c0: XCHECK_RTL_DIR = $(B1_SRC)/rtl
xcheck-c0: b1-src
	$(call xcheck,c0,$(XCHECK_RTL) $(SELFCHECK_MODELS) tests/xcheck.sv)

xcheck-c1: XCHECK_RTL_DIR = $(C1_SRC)/rtl
xcheck-c1: c1-src
	$(call xcheck,c1,$(XCHECK_RTL) $(SELFCHECK_MODELS) tests/xcheck.sv)

# the spares after C1: the taken ones listed, the free ones' reach given for the next fix
.PHONY: check-spares-c1
check-spares-c1: $(C1_RESULTS)/6_final.gds
	mkdir -p $(C1_DIR)/checks
	CHECK_SPARES_TABLE_LEF=$(TABLE_C0_VIEWS)/bpu_table.lef CHECK_SPARES_DEF=$(C1_RESULTS)/6_final.def \
	  openroad -exit -no_init tests/check_spares.tcl > $(C1_DIR)/checks/spares.log 2>&1; \
	  status=$$?; $(call SPARES_SHOW,$(C1_DIR)/checks/spares.log); exit $$status

# Both revisions are drop-ins for B1, so each must accept every clock alignment that B1 accepts.
# The windows come from the crossing classes of the routed layouts at 960 MHz, B1's with its own
# released partition.
C_CLASSES = $(call path_classes,$(1),bpu,constraints/bpu_func_b0.sdc,$(2),$(3),$(4),$(5))
C_WINDOW_LOGS = $(GRADE_DIR)/classes/$(1)_slow.log $(GRADE_DIR)/classes/$(1)_fast.log

.PHONY: classes-b1-960 check-window-c0 check-window-c1 check-window-c-case
classes-b1-960: $(B1_RESULTS)/6_final.spef
	$(call C_CLASSES,b1_960,$(TABLE_RESULTS)/6_final.v,$(TABLE_RESULTS)/6_final.spef,$(B1_RESULTS)/6_final.v,$(B1_RESULTS)/6_final.spef)

check-window-c0: classes-b1-960 $(C0_RESULTS)/6_final.gds
	$(call C_CLASSES,c0_top,$(TABLE_C0_RESULTS)/6_final.v,$(TABLE_C0_RESULTS)/6_final.spef,$(C0_RESULTS)/6_final.v,$(C0_RESULTS)/6_final.spef)
	tclsh tests/check_window.tcl bpu_c0 $(call C_WINDOW_LOGS,c0_top) B1 $(call C_WINDOW_LOGS,b1_960)

check-window-c1: classes-b1-960 $(C1_RESULTS)/6_final.gds
	$(call C_CLASSES,c1_top,$(TABLE_C0_RESULTS)/6_final.v,$(TABLE_C0_RESULTS)/6_final.spef,$(C1_RESULTS)/6_final.v,$(C1_RESULTS)/6_final.spef)
	tclsh tests/check_window.tcl bpu_c1 $(call C_WINDOW_LOGS,c1_top) B1 $(call C_WINDOW_LOGS,b1_960)

# C0's crossing classes with the early hold 1 ps short of B1's must fail against B1's
check-window-c-case:
	@test -f $(GRADE_DIR)/classes/c0_top_fast.log || { echo "check-window-c-case: run make check-window-c0 first"; exit 1; }
	mkdir -p $(GRADE_DIR)/classes/case
	cp $(GRADE_DIR)/classes/c0_top_slow.log $(GRADE_DIR)/classes/case/c0_short_slow.log
	hold=$$(awk '$$1 == "class" && $$2 == "axi_to_core" { print $$6 }' $(GRADE_DIR)/classes/b1_960_fast.log); \
	  awk -v hold=$$hold '$$1 == "class" && $$2 == "axi_to_core" { $$6 = sprintf("%.1f", hold - 1.0) } { print }' \
	  $(GRADE_DIR)/classes/c0_top_fast.log > $(GRADE_DIR)/classes/case/c0_short_fast.log
	@if tclsh tests/check_window.tcl bpu_c0 $(GRADE_DIR)/classes/case/c0_short_slow.log $(GRADE_DIR)/classes/case/c0_short_fast.log \
	  B1 $(call C_WINDOW_LOGS,b1_960); then \
	  echo "check-window-c-case: a window 1 ps short of B1's passed"; exit 1; \
	fi
	@echo "check-window-c-case: the check fails on a window 1 ps short of B1's, as it must"

# pictures for the run records, the spares of C0 and the spares that C1 took in red
.PHONY: pictures-c
pictures-c: $(TABLE_C0_RESULTS)/6_final.gds $(C0_RESULTS)/6_final.gds
	PICTURE_DEF=$(TABLE_C0_RESULTS)/6_final.def PICTURE_MARK=spares PICTURE_WIDTH=600 PICTURE_AREA='0 0 85.32 89.64' PICTURE_NAME='run C0_B' \
	  PICTURE_WORK=$(TABLE_C0_DIR)/picture PICTURE_FILE=$(abspath runs/bpu_table_c0.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture_spares.tcl > $(TABLE_C0_DIR)/picture.log 2>&1 || (tail -20 $(TABLE_C0_DIR)/picture.log; exit 1)
	PICTURE_DEF=$(C0_RESULTS)/6_final.def PICTURE_MARK=spares PICTURE_WIDTH=800 PICTURE_AREA='240 0 362 120.42' PICTURE_NAME='run top_C0_B' \
	  TABLE_VIEWS=$(TABLE_C0_VIEWS) PICTURE_WORK=$(C0_DIR)/picture PICTURE_FILE=$(abspath runs/bpu_c0.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture_spares.tcl > $(C0_DIR)/picture.log 2>&1 || (tail -20 $(C0_DIR)/picture.log; exit 1)
	if [ -f $(C1_RESULTS)/6_final.def ]; then \
	  PICTURE_DEF=$(C1_RESULTS)/6_final.def PICTURE_MARK=taken PICTURE_WIDTH=800 PICTURE_AREA='240 0 362 120.42' PICTURE_NAME='run top_C1_5' \
	    TABLE_VIEWS=$(TABLE_C0_VIEWS) PICTURE_WORK=$(C1_DIR)/picture PICTURE_FILE=$(abspath runs/bpu_c1.png) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture_spares.tcl > $(C1_DIR)/picture.log 2>&1 || (tail -20 $(C1_DIR)/picture.log; exit 1); \
	fi

# The partition's bench watches u_table1 in C0, so its power is table 1's. Both tops take it for every
# copy; the same layout measured on u_table0, as run G was, gives the figure to compare with.
.PHONY: power-table0-c0
power-table0-c0: $(TABLE_C0_VIEWS)/bpu_table.gds
	mkdir -p $(TABLE_C0_DIR)/power
	sed 's#^design = "designs/bpu_table_c0.json"#design = "designs/bpu_table.json"#' signoff/bpu_table_c0.toml \
	  > $(TABLE_C0_DIR)/power/bpu_table_c0_table0.toml
	grep -q '^design = "designs/bpu_table.json"' $(TABLE_C0_DIR)/power/bpu_table_c0_table0.toml
	signoff run $(TABLE_C0_DIR)/power/bpu_table_c0_table0.toml --only power --out $(BUILD)/signoff/bpu_table_c0_table0

# Both revisions replace B1 on the chip, so their pin lists must give every pin as B1's does; the
# comparison is seen to fail on a moved pin by check-pin-list-case.
.PHONY: check-pin-list-c0 check-pin-list-c1
check-pin-list-c0 check-pin-list-c1: check-pin-list-%:
	@test -f $(HANDOFF_PIN_DIR)/pins_$(call uc,$*).rst || { echo "$@: no $(HANDOFF_PIN_DIR)/pins_$(call uc,$*).rst, run make handoff-$(call uc,$*)"; exit 1; }
	tclsh tests/compare_pins.tcl handoff/pins_B1.rst $(HANDOFF_PIN_DIR)/pins_$(call uc,$*).rst
uc = $(subst c,C,$(1))

# The paths behind C1's window, in the window check's own timer: every clk endpoint that an axi_clk path
# reaches below B1's late side, and the update queue's setup from each clock (a report for the records).
.PHONY: window-paths-c1
window-paths-c1: $(C1_RESULTS)/6_final.gds
	mkdir -p $(C1_DIR)/checks
	@for corner in slow fast; do \
	  WINDOW_CORNER=$$corner WINDOW_SDC=constraints/bpu_func_b0.sdc WINDOW_BELOW=66.1 \
	  WINDOW_TABLE_NETLIST=$(TABLE_C0_RESULTS)/6_final.v WINDOW_TABLE_SPEF=$(TABLE_C0_RESULTS)/6_final.spef \
	  WINDOW_TOP_NETLIST=$(C1_RESULTS)/6_final.v WINDOW_TOP_SPEF=$(C1_RESULTS)/6_final.spef \
	  sta -no_splash -exit tests/window_paths.tcl > $(C1_DIR)/checks/window_paths_$$corner.log 2>&1 || \
	    { tail -n 5 $(C1_DIR)/checks/window_paths_$$corner.log; exit 1; }; \
	  grep -E '^(window paths|below|queue)' $(C1_DIR)/checks/window_paths_$$corner.log; \
	done
