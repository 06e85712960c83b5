HANDOFF_ROOT := $(abspath $(BUILD))/handoff
HANDOFF_PIN_DIR ?= handoff
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_TABLE_FILES := bpu_table.lef bpu_table.gds bpu_table.v bpu_table.spef bpu_table.sdc \
  bpu_table_slow.lib bpu_table_typical.lib bpu_table_fast.lib

# A0 is the frozen layout. B0 is the ECO's routed top, and keeps A0's partition views unless it names
# its own. Each GDS is the one streamed beside its database.
HANDOFF_A0_DB ?= $(TOP_RESULTS)/6_final.odb
HANDOFF_A0_TABLE_VIEWS ?= $(TABLE_VIEWS_DIR)
HANDOFF_B0_DB ?= $(B0_RESULTS)/6_final.odb
HANDOFF_B0_TABLE_VIEWS ?= $(HANDOFF_A0_TABLE_VIEWS)
HANDOFF_A0_GDS ?= $(basename $(HANDOFF_A0_DB)).gds
HANDOFF_B0_GDS ?= $(basename $(HANDOFF_B0_DB)).gds
HANDOFF_B1_DB ?= $(B1_DIR)/orfs/results/asap7/bpu/base/6_final.odb
HANDOFF_B1_TABLE_VIEWS ?= $(HANDOFF_B0_TABLE_VIEWS)
HANDOFF_B1_GDS ?= $(basename $(HANDOFF_B1_DB)).gds

# The 1,080 MHz grade is a layout of its own, with its own partition views.
HANDOFF_1080_DB ?= $(TOP1080_RESULTS)/6_final.odb
HANDOFF_1080_TABLE_VIEWS ?= $(TOP1080_TABLE_VIEWS)
HANDOFF_1080_GDS ?= $(basename $(HANDOFF_1080_DB)).gds
HANDOFF_1080_NAME := the 1,080 MHz grade

# C0 is B1 with spares, with the C0 partition's views, and C1 a metal-only fix on C0
HANDOFF_C0_DB ?= $(C0_RESULTS)/6_final.odb
HANDOFF_C0_TABLE_VIEWS ?= $(TABLE_C0_VIEWS)
HANDOFF_C0_GDS ?= $(basename $(HANDOFF_C0_DB)).gds
HANDOFF_C1_DB ?= $(C1_DIR)/orfs/results/asap7/bpu/base/6_final.odb
HANDOFF_C1_TABLE_VIEWS ?= $(HANDOFF_C0_TABLE_VIEWS)
HANDOFF_C1_GDS ?= $(basename $(HANDOFF_C1_DB)).gds

# constraints of each mode; B0 changes only functional budgets, in constraints of its own
HANDOFF_A0_FUNC_SDC ?= constraints/bpu_func.sdc
HANDOFF_A0_SHIFT_SDC ?= constraints/bpu_shift.sdc
HANDOFF_B0_FUNC_SDC ?= constraints/bpu_func_b0.sdc
HANDOFF_B0_SHIFT_SDC ?= $(HANDOFF_A0_SHIFT_SDC)
HANDOFF_B1_FUNC_SDC ?= $(HANDOFF_B0_FUNC_SDC)
HANDOFF_B1_SHIFT_SDC ?= $(HANDOFF_B0_SHIFT_SDC)
HANDOFF_1080_FUNC_SDC ?= constraints/bpu_1080_func.sdc
HANDOFF_1080_SHIFT_SDC ?= $(HANDOFF_B1_SHIFT_SDC)
HANDOFF_C0_FUNC_SDC ?= $(HANDOFF_B1_FUNC_SDC)
HANDOFF_C0_SHIFT_SDC ?= $(HANDOFF_B1_SHIFT_SDC)
HANDOFF_C1_FUNC_SDC ?= $(HANDOFF_B1_FUNC_SDC)
HANDOFF_C1_SHIFT_SDC ?= $(HANDOFF_B1_SHIFT_SDC)

# largest difference in port slack between a timing model and its layout, 1% of the core clock period
HANDOFF_MODEL_TOLERANCE := 10
HANDOFF_1080_MODEL_TOLERANCE := 9

# The stand-alone constraints time inputs as sign-off does. Outputs lose the credit for the clock path
# that the launching register shares with the reference register, so they may only read worse.
HANDOFF_SDC_TOLERANCE := 0.5

# The resets are bounded by set_max_delay -ignore_clock_latency in the functional mode. A timing model
# holds the clock's insertion delay inside its arcs and cannot leave it out, so these two are reported
# without a verdict there.
HANDOFF_FUNC_EXCLUDED := rst_n 'latency-free reset bound' axi_aresetn 'latency-free reset bound'

.PHONY: handoff handoff-A0 handoff-B0 handoff-B1 handoff-1080 handoff-A0-layout handoff-B0-layout handoff-B1-layout handoff-1080-layout handoff-case
.PHONY: handoff-C0 handoff-C1 handoff-C0-layout handoff-C1-layout
handoff: handoff-A0 handoff-B0 handoff-B1 handoff-1080 handoff-C0 handoff-C1 handoff-D0

# the frozen layout is built when it is the project's own
ifeq ($(HANDOFF_A0_DB),$(TOP_RESULTS)/6_final.odb)
handoff-A0-layout: views-table
	$(MAKE) --no-print-directory final-top
else
handoff-A0-layout:
endif

# $(call handoff_session,REVISION,SCRIPT,SETTINGS)
handoff_session = HANDOFF_REVISION=$(1) HANDOFF_DB=$(HANDOFF_$(1)_DB) HANDOFF_TABLE_VIEWS=$(HANDOFF_$(1)_TABLE_VIEWS) \
  HANDOFF_DIR=$(HANDOFF_ROOT)/$(1) $(3) $(call HANDOFF_ROUTER,$(2))

# $(call handoff_revision,REVISION)
define handoff_revision
	@test -n "$(HANDOFF_$(1)_DB)" || { echo "handoff $(1): no database, name it in HANDOFF_$(1)_DB"; exit 1; }
	@test -n "$(HANDOFF_$(1)_FUNC_SDC)" || { echo "handoff $(1): no functional constraints, name them in HANDOFF_$(1)_FUNC_SDC"; exit 1; }
	@for file in $(HANDOFF_$(1)_DB) $(HANDOFF_$(1)_GDS) $(HANDOFF_$(1)_FUNC_SDC) $(HANDOFF_$(1)_SHIFT_SDC) $(addprefix $(HANDOFF_$(1)_TABLE_VIEWS)/,$(HANDOFF_TABLE_FILES)); do \
	  test -f $$file || { echo "handoff $(1): no $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_ROOT)/$(1)
	mkdir -p $(HANDOFF_ROOT)/$(1)/timing $(HANDOFF_ROOT)/$(1)/logs $(HANDOFF_ROOT)/$(1)/bpu_table $(HANDOFF_PIN_DIR)

	@for corner in $(or $(HANDOFF_$(1)_CORNERS),$(HANDOFF_CORNERS)); do \
	  for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_ROOT)/$(1)/logs/constraints_$${mode}_$$corner.log; \
	    sdc=$$( [ $$mode = func ] && echo $(HANDOFF_$(1)_FUNC_SDC) || echo $(HANDOFF_$(1)_SHIFT_SDC) ); \
	    $(call handoff_session,$(1),flow/handoff/constraints.tcl,HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SDC=$$sdc) \
	      > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -E '^(reference|crossing|wrote)' $$log; \
	  done; \
	  log=$(HANDOFF_ROOT)/$(1)/logs/views_$$corner.log; \
	  $(call handoff_session,$(1),flow/handoff/views.tcl,HANDOFF_CORNER=$$corner) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done

	$(call handoff_session,$(1),flow/handoff/pin_list.tcl,HANDOFF_PIN_LIST=$(abspath $(HANDOFF_PIN_DIR))/pins_$(1).rst \
	  HANDOFF_NAME='$(or $(HANDOFF_$(1)_NAME),revision $(1))') \
	  > $(HANDOFF_ROOT)/$(1)/logs/pin_list.log 2>&1 || { tail -20 $(HANDOFF_ROOT)/$(1)/logs/pin_list.log; exit 1; }

	@failed=0; \
	for corner in $(or $(HANDOFF_$(1)_CORNERS),$(HANDOFF_CORNERS)); do \
	  for mode in $(HANDOFF_MODES); do \
	    stem=$(HANDOFF_ROOT)/$(1)/timing/ports_$${mode}_$$corner; \
	    for view in layout model; do \
	      $(call handoff_session,$(1),flow/handoff/port_timing.tcl,HANDOFF_CORNER=$$corner HANDOFF_VIEW=$$view \
	        HANDOFF_SPEF=$(HANDOFF_ROOT)/$(1)/bpu_$$corner.spef HANDOFF_MODEL=$(HANDOFF_ROOT)/$(1)/bpu_$$corner.lib \
	        HANDOFF_SHELL=$(HANDOFF_ROOT)/$(1)/timing/bpu_shell.v HANDOFF_SDC=$(HANDOFF_ROOT)/$(1)/bpu_$${mode}_$$corner.sdc \
	        HANDOFF_SLACK_FILE=$${stem}_$$view.txt) > $(HANDOFF_ROOT)/$(1)/logs/ports_$${mode}_$${corner}_$$view.log 2>&1 \
	        || { tail -20 $(HANDOFF_ROOT)/$(1)/logs/ports_$${mode}_$${corner}_$$view.log; exit 1; }; \
	    done; \
	    log=$(HANDOFF_ROOT)/$(1)/logs/sdc_ports_$${mode}_$$corner.log; \
	    tclsh tests/compare_ports.tcl -one_sided $${stem}_signoff.txt $${stem}_layout.txt $(HANDOFF_SDC_TOLERANCE) > $$log 2>&1 || failed=1; \
	    echo "$(1) $$mode $$corner, stand-alone constraints against sign-off's:"; grep -E '^(largest|PORT|FAIL)' $$log | head -8 | sed 's/^/  /'; \
	    log=$(HANDOFF_ROOT)/$(1)/logs/model_ports_$${mode}_$$corner.log; \
	    if [ $$mode = func ]; then set -- $(HANDOFF_FUNC_EXCLUDED); else set -- $(HANDOFF_$(1)_SHIFT_EXCLUDED); fi; \
	    tclsh tests/compare_ports.tcl $${stem}_layout.txt $${stem}_model.txt $(or $(HANDOFF_$(1)_MODEL_TOLERANCE),$(HANDOFF_MODEL_TOLERANCE)) "$$@" > $$log 2>&1 || failed=1; \
	    echo "$(1) $$mode $$corner, timing model against the layout:"; grep -E '^(largest|PORT|FAIL|not judged .* setup|one-sided)' $$log | head -8 | sed 's/^/  /'; \
	  done; \
	done; \
	test $$failed -eq 0

	cp $(HANDOFF_$(1)_GDS) $(HANDOFF_ROOT)/$(1)/bpu.gds
	cp $(addprefix $(HANDOFF_$(1)_TABLE_VIEWS)/,$(HANDOFF_TABLE_FILES)) $(HANDOFF_ROOT)/$(1)/bpu_table/
	@echo "handoff $(1): views in $(HANDOFF_ROOT)/$(1), pins in $(HANDOFF_PIN_DIR)/pins_$(1).rst"
endef

handoff-A0: handoff-A0-layout
	$(call handoff_revision,A0)

# B0 is built when it is the project's own ECO
ifeq ($(HANDOFF_B0_DB),$(B0_RESULTS)/6_final.odb)
handoff-B0-layout: handoff-A0-layout
	$(MAKE) --no-print-directory final-b0
else
handoff-B0-layout:
endif

handoff-B0: handoff-B0-layout
	$(call handoff_revision,B0)

# B1 is a functional ECO on the routed B0 top, with B0's constraints
ifeq ($(HANDOFF_B1_DB),$(B1_DIR)/orfs/results/asap7/bpu/base/6_final.odb)
handoff-B1-layout: handoff-B0-layout
	$(MAKE) --no-print-directory final-b1
else
handoff-B1-layout:
endif

handoff-B1: handoff-B1-layout
	$(call handoff_revision,B1)

# the grade is built when it is the project's own, its partition first
ifeq ($(HANDOFF_1080_DB),$(TOP1080_RESULTS)/6_final.odb)
handoff-1080-layout:
	$(MAKE) --no-print-directory views-table-1080
	$(MAKE) --no-print-directory final-1080
else
handoff-1080-layout:
endif

handoff-1080: handoff-1080-layout
	$(call handoff_revision,1080)

# C0 and C1 are built when they are the project's own, the partition and then the tops
ifeq ($(HANDOFF_C0_DB),$(C0_RESULTS)/6_final.odb)
handoff-C0-layout: handoff-B1-layout
	$(MAKE) --no-print-directory views-table-c0
	$(MAKE) --no-print-directory final-c0
else
handoff-C0-layout:
endif

handoff-C0: handoff-C0-layout
	$(call handoff_revision,C0)

ifeq ($(HANDOFF_C1_DB),$(C1_DIR)/orfs/results/asap7/bpu/base/6_final.odb)
handoff-C1-layout: handoff-C0-layout
	$(MAKE) --no-print-directory final-c1
else
handoff-C1-layout:
endif

# C1's views, and the spares that it leaves free for the next fix
handoff-C1: handoff-C1-layout
	$(call handoff_revision,C1)
	CHECK_SPARES_TABLE_LEF=$(HANDOFF_C1_TABLE_VIEWS)/bpu_table.lef CHECK_SPARES_DEF=$(basename $(HANDOFF_C1_DB)).def \
	  CHECK_SPARES_LIST=$(abspath $(HANDOFF_PIN_DIR))/spares_C1.rst CHECK_SPARES_NAME='revision C1' \
	  openroad -exit -no_init tests/check_spares.tcl > $(HANDOFF_ROOT)/C1/logs/spares.log 2>&1 || \
	  { grep -E ' FAIL$$|^SPARES' $(HANDOFF_ROOT)/C1/logs/spares.log; exit 1; }
	CHECK_SPARES_DEF=$(TABLE_C0_RESULTS)/6_final.def CHECK_SPARES_LIST=$(abspath $(HANDOFF_PIN_DIR))/spares_C1_table.rst \
	  CHECK_SPARES_NAME='revision C1, each table partition' \
	  openroad -exit -no_init tests/check_spares.tcl > $(HANDOFF_ROOT)/C1/logs/spares_table.log 2>&1 || \
	  { grep -E ' FAIL$$|^SPARES' $(HANDOFF_ROOT)/C1/logs/spares_table.log; exit 1; }
	@echo "handoff C1: free spares in $(HANDOFF_PIN_DIR)/spares_C1.rst and $(HANDOFF_PIN_DIR)/spares_C1_table.rst"

# Both port checks must fail on a bad input: the slow corner's layout read against the fast corner's
# model, and sign-off's own port slack offered as the stand-alone constraints' (its outputs read better).
handoff-case:
	@test -f $(HANDOFF_ROOT)/A0/bpu_fast.lib || { echo "handoff-case: run make handoff-A0 first"; exit 1; }
	mkdir -p $(HANDOFF_ROOT)/case
	$(call handoff_session,A0,flow/handoff/port_timing.tcl,HANDOFF_CORNER=slow HANDOFF_VIEW=model \
	  HANDOFF_MODEL=$(HANDOFF_ROOT)/A0/bpu_fast.lib HANDOFF_SHELL=$(HANDOFF_ROOT)/A0/timing/bpu_shell.v \
	  HANDOFF_SDC=$(HANDOFF_ROOT)/A0/bpu_func_slow.sdc HANDOFF_SLACK_FILE=$(HANDOFF_ROOT)/case/ports_fast_model.txt) \
	  > $(HANDOFF_ROOT)/case/ports.log 2>&1 || { tail -20 $(HANDOFF_ROOT)/case/ports.log; exit 1; }
	@if tclsh tests/compare_ports.tcl $(HANDOFF_ROOT)/A0/timing/ports_func_slow_layout.txt $(HANDOFF_ROOT)/case/ports_fast_model.txt \
	  $(HANDOFF_MODEL_TOLERANCE) $(HANDOFF_FUNC_EXCLUDED) > $(HANDOFF_ROOT)/case/model_ports.log 2>&1; then \
	  echo "handoff-case: the model check passed a model of the wrong corner"; exit 1; \
	fi
	@grep -E '^(largest|PORT)' $(HANDOFF_ROOT)/case/model_ports.log
	@if tclsh tests/compare_ports.tcl -one_sided $(HANDOFF_ROOT)/A0/timing/ports_func_slow_layout.txt \
	  $(HANDOFF_ROOT)/A0/timing/ports_func_slow_signoff.txt $(HANDOFF_SDC_TOLERANCE) > $(HANDOFF_ROOT)/case/sdc_ports.log 2>&1; then \
	  echo "handoff-case: the constraints check passed port slack above the stand-alone constraints'"; exit 1; \
	fi
	@grep -E '^(largest|PORT)' $(HANDOFF_ROOT)/case/sdc_ports.log
	@test -f $(HANDOFF_ROOT)/D0/timing/ports_shift_fast_model.txt || { echo "handoff-case: run make handoff-D0 first"; exit 1; }
	@if tclsh tests/compare_ports.tcl $(HANDOFF_ROOT)/D0/timing/ports_shift_fast_model.txt $(HANDOFF_ROOT)/D0/timing/ports_shift_fast_layout.txt \
	  $(HANDOFF_MODEL_TOLERANCE) $(HANDOFF_D0_SHIFT_EXCLUDED) > $(HANDOFF_ROOT)/case/one_sided_ports.log 2>&1; then \
	  echo "handoff-case: the one-sided judgement passed a candidate with more slack at scan_en"; exit 1; \
	fi
	@grep -E '^(one-sided|FAIL|PORT)' $(HANDOFF_ROOT)/case/one_sided_ports.log
	@grep -q '^FAIL scan_en hold' $(HANDOFF_ROOT)/case/one_sided_ports.log || \
	  { echo "handoff-case: the one-sided judgement failed, but not on scan_en"; exit 1; }
	@echo "handoff-case: the three port checks fail on their bad inputs, as they must"

# ECO checks of B0 against A0, each level from its routed database
# The six partitions are copies of one layout, which B0 keeps unless it names another database.
ECO_DIR := $(abspath $(BUILD))/eco
ECO_A0_TOP_DB ?= $(HANDOFF_A0_DB)
ECO_B0_TOP_DB ?= $(HANDOFF_B0_DB)
ECO_A0_TABLE_DB ?= $(TABLE_RESULTS)/6_final.odb
ECO_B0_TABLE_DB ?= $(ECO_A0_TABLE_DB)
ECO_TOP_LIMIT := 3
ECO_TABLE_LIMIT := 1
ECO_ADDED_SINKS :=

# $(call eco_inventory,DATABASE,STEM,CLOCKS)
eco_inventory = test -f "$(1)" || { echo "no database '$(1)'"; exit 1; }; \
  ECO_DATABASE=$(1) ECO_INVENTORY=$(2) ECO_CLOCKS='$(3)' $(call HANDOFF_ROUTER,tests/eco_inventory.tcl) > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }

.PHONY: eco-inventory eco-clocks eco-size eco-cases
eco-inventory:
	mkdir -p $(ECO_DIR)
	@echo "top: $(ECO_A0_TOP_DB) against $(ECO_B0_TOP_DB)"
	@echo "partition: $(ECO_A0_TABLE_DB) against $(ECO_B0_TABLE_DB)"
	@$(call eco_inventory,$(ECO_A0_TOP_DB),$(ECO_DIR)/A0_top,clk axi_clk)
	@$(call eco_inventory,$(ECO_B0_TOP_DB),$(ECO_DIR)/B0_top,clk axi_clk)
	@$(call eco_inventory,$(ECO_A0_TABLE_DB),$(ECO_DIR)/A0_table,clk)
	@$(call eco_inventory,$(ECO_B0_TABLE_DB),$(ECO_DIR)/B0_table,clk)

eco-clocks: eco-inventory
	@failed=0; \
	for level in top table; do \
	  echo "$$level:"; \
	  tclsh tests/eco_clocks.tcl $(ECO_DIR)/A0_$$level.clocks $(ECO_DIR)/B0_$$level.clocks \
	    $$([ $$level = top ] && echo "$(ECO_ADDED_SINKS)") > $(ECO_DIR)/clocks_$$level.log 2>&1 || failed=1; \
	  head -40 $(ECO_DIR)/clocks_$$level.log | sed 's/^/  /'; \
	done; \
	test $$failed -eq 0

eco-size: eco-inventory
	@failed=0; \
	tclsh tests/eco_size.tcl top $(ECO_TOP_LIMIT) $(ECO_DIR)/A0_top.cells $(ECO_DIR)/B0_top.cells || failed=1; \
	tclsh tests/eco_size.tcl partition $(ECO_TABLE_LIMIT) $(ECO_DIR)/A0_table.cells $(ECO_DIR)/B0_table.cells || failed=1; \
	test $$failed -eq 0

# Both checks on A0 against itself, which must pass with nothing changed, and on doctored copies of
# A0, which must fail: one clock buffer moved by a site, and a share of the cells above each limit moved.
ECO_CASES := $(ECO_DIR)/cases

# $(call eco_doctor,DATABASE,CHANGE,SHARE,COPY)
eco_doctor = DOCTOR_DATABASE=$(1) DOCTOR_CHANGE=$(2) DOCTOR_SHARE=$(3) DOCTOR_COPY=$(4) \
  $(call HANDOFF_ROUTER,tests/cases/eco_doctor.tcl) > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }

eco-cases:
	mkdir -p $(ECO_CASES)
	$(MAKE) --no-print-directory eco-clocks eco-size ECO_DIR=$(ECO_CASES)/same \
	  ECO_B0_TOP_DB=$(ECO_A0_TOP_DB) ECO_B0_TABLE_DB=$(ECO_A0_TABLE_DB)
	@$(call eco_doctor,$(ECO_A0_TOP_DB),clock_buffer,0,$(ECO_CASES)/clock_buffer.odb)
	@grep '^moved' $(ECO_CASES)/clock_buffer.odb.log
	@if $(MAKE) --no-print-directory eco-clocks ECO_DIR=$(ECO_CASES)/clock_buffer \
	  ECO_B0_TOP_DB=$(ECO_CASES)/clock_buffer.odb ECO_B0_TABLE_DB=$(ECO_A0_TABLE_DB); then \
	  echo "eco-cases: the clock comparison passed a moved clock buffer"; exit 1; \
	fi
	@$(call eco_doctor,$(ECO_A0_TOP_DB),cells,3.5,$(ECO_CASES)/top_cells.odb)
	@$(call eco_doctor,$(ECO_A0_TABLE_DB),cells,1.5,$(ECO_CASES)/table_cells.odb)
	@grep -E '^(moved|resized|removed|added)' $(ECO_CASES)/top_cells.odb.log $(ECO_CASES)/table_cells.odb.log
	@if $(MAKE) --no-print-directory eco-size ECO_DIR=$(ECO_CASES)/top_cells \
	  ECO_B0_TOP_DB=$(ECO_CASES)/top_cells.odb ECO_B0_TABLE_DB=$(ECO_A0_TABLE_DB); then \
	  echo "eco-cases: the size check passed 3.5% of the top's cells moved"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory eco-size ECO_DIR=$(ECO_CASES)/table_cells \
	  ECO_B0_TOP_DB=$(ECO_A0_TOP_DB) ECO_B0_TABLE_DB=$(ECO_CASES)/table_cells.odb; then \
	  echo "eco-cases: the size check passed 1.5% of the partition's cells moved"; exit 1; \
	fi
	@echo "eco-cases: both checks pass A0 against itself and fail on each doctored copy"
