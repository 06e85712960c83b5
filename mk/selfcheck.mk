SELFCHECK_DIR := $(abspath $(BUILD))/selfcheck
SELFCHECK_CELLS := $(SELFCHECK_DIR)/cells.v
SELFCHECK_MODELS := $(sort $(wildcard tb/macros/*.sv tb/cells/*.sv))
SELFCHECK_SEED ?= 1

TABLE_FINAL_NETLIST := $(TABLE_DIR)/orfs/results/asap7/bpu_table/base/6_final.v
TOP_FINAL_NETLIST := $(abspath $(BUILD))/bpu/orfs/results/asap7/bpu/base/6_final.v

$(SELFCHECK_CELLS):
	mkdir -p $(@D)
	$(call cell_models,$@) > $(SELFCHECK_DIR)/cells.log 2>&1 || (tail -n 20 $(SELFCHECK_DIR)/cells.log; exit 1)

# Repair may size a clock gate or change its threshold, and the testbench models ICGx4_ASAP7_75t_R
# alone. Every clock gate of the kit has the same function, so each other one wraps that model.
SELFCHECK_GATES := $(SELFCHECK_DIR)/clock_gates.v

$(SELFCHECK_GATES):
	mkdir -p $(@D)
	for gate in $$(zcat -f $(filter %_SEQ_RVT_TT_nldm_220123.lib %_SEQ_LVT_TT_nldm_220123.lib %_SEQ_SLVT_TT_nldm_220123.lib,$(SELFCHECK_LIBERTY)) | \
	    sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' | grep -vx ICGx4_ASAP7_75t_R); do \
	  printf 'module %s (output GCLK, input ENA, input SE, input CLK);\n  ICGx4_ASAP7_75t_R model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n\n' $$gate; \
	done > $@.new
	test $$(grep -c '^module' $@.new) -ge 29
	mv $@.new $@

# scan flush of one level: SCAN_LEVEL is table or top, SCAN_NETLIST its routed netlist,
# and SCAN_PARTITION_NETLIST the partition's for the top
SCAN_LEVEL ?= table
SCAN_NETLIST ?= $(TABLE_FINAL_NETLIST)
SCAN_PARTITION_NETLIST ?=
SCAN_DIR = $(SELFCHECK_DIR)/scan_$(SCAN_LEVEL)
SCAN_GATE_MODELS ?=

.PHONY: scan-flush scan-flush-table scan-flush-top
scan-flush: $(SELFCHECK_CELLS) $(SCAN_GATE_MODELS)
	@for netlist in $(SCAN_NETLIST) $(SCAN_PARTITION_NETLIST); do \
	  test -f $$netlist || { echo "scan flush: no netlist $$netlist"; exit 1; }; \
	done
	mkdir -p $(SCAN_DIR)
	tclsh tests/scan_flush.tcl $(SCAN_LEVEL) $(SCAN_NETLIST) $(SCAN_PARTITION_NETLIST) > $(SCAN_DIR)/plusargs
	$(call scan_flush_build,$(SCAN_DIR),$(if $(filter top,$(SCAN_LEVEL)),SCAN_FLUSH_TOP), \
	  $(SCAN_NETLIST) $(SCAN_PARTITION_NETLIST) $(SELFCHECK_CELLS) $(SCAN_GATE_MODELS) $(SELFCHECK_MODELS) tests/scan_flush.sv) \
	  > $(SCAN_DIR)/build.log 2>&1 || (tail -n 30 $(SCAN_DIR)/build.log; exit 1)
	@$(call scan_flush_run,$(SCAN_DIR),$$(cat $(SCAN_DIR)/plusargs),$(SELFCHECK_SEED)) > $(SCAN_DIR)/run.log 2>&1; \
	status=$$?; \
	grep -e '^scan flush' -e 'SCAN FLUSH' $(SCAN_DIR)/run.log; \
	test $$status -eq 0 && $(call selfcheck_passed,$(SCAN_DIR)/run.log,SCAN FLUSH PASS)

scan-flush-table:
	$(MAKE) --no-print-directory scan-flush SCAN_LEVEL=table SCAN_NETLIST=$(TABLE_FINAL_NETLIST)

scan-flush-top:
	$(MAKE) --no-print-directory scan-flush SCAN_LEVEL=top SCAN_NETLIST=$(TOP_FINAL_NETLIST) SCAN_PARTITION_NETLIST=$(TABLE_FINAL_NETLIST)

# four-state run of the top after both resets, on the RTL or with the routed partition in place of its RTL
XCHECK_RTL_DIR ?= rtl
XCHECK_RTL = $(XCHECK_RTL_DIR)/bpu_pkg.sv $(filter-out %/bpu_pkg.sv,$(sort $(wildcard $(XCHECK_RTL_DIR)/*.sv)))
XCHECK_HUB_RTL = $(filter-out %/bpu_table.sv %/bpu_sram_bank.sv $(wildcard $(XCHECK_RTL_DIR)/bpu_table_*.sv),$(XCHECK_RTL))

# $(call xcheck,NAME,FILES)
define xcheck
	mkdir -p $(SELFCHECK_DIR)/xcheck_$(1)
	printf '%s\n' $(2) > $(SELFCHECK_DIR)/xcheck_$(1)/files.f
	@$(call xcheck_run,$(SELFCHECK_DIR)/xcheck_$(1)/files.f,$(SELFCHECK_SEED)) > $(SELFCHECK_DIR)/xcheck_$(1)/run.log 2>&1; \
	status=$$?; \
	grep -e '^xcheck' -e 'XCHECK' -e '^ERROR' $(SELFCHECK_DIR)/xcheck_$(1)/run.log | head -n 30; \
	test $$status -eq 0 && $(call selfcheck_passed,$(SELFCHECK_DIR)/xcheck_$(1)/run.log,XCHECK PASS)
endef

.PHONY: xcheck-rtl xcheck-table
xcheck-rtl:
	$(call xcheck,rtl,$(XCHECK_RTL) $(SELFCHECK_MODELS) tests/xcheck.sv)

xcheck-table: $(SELFCHECK_CELLS)
	@test -f $(TABLE_FINAL_NETLIST) || { echo "xcheck: no netlist $(TABLE_FINAL_NETLIST)"; exit 1; }
	$(call xcheck,table,$(XCHECK_HUB_RTL) $(TABLE_FINAL_NETLIST) $(SELFCHECK_CELLS) $(SELFCHECK_MODELS) tests/xcheck.sv)
