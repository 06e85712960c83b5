# speed grade 1,080 MHz
GRADE_DIR := $(abspath $(BUILD))/bpu_1080
GRADE_TOP_SDC := constraints/bpu_1080_func.sdc
GRADE_TABLE_SDC := constraints/bpu_table_1080_func.sdc

# $(call path_classes,NAME,TOP,SDC,TABLE_NETLIST,TABLE_SPEF[,TOP_NETLIST,TOP_SPEF])
# worst slack of each path class, both corners side by side, for the run records
define path_classes
	mkdir -p $(GRADE_DIR)/classes
	@for corner in slow fast; do \
	  ( CLASS_CORNER=$$corner CLASS_TOP=$(2) CLASS_SDC=$(3) CLASS_TABLE_NETLIST=$(4) CLASS_TABLE_SPEF=$(5) \
	    CLASS_TOP_NETLIST=$(6) CLASS_TOP_SPEF=$(7) CLASS_PATHS=40 \
	    sta -no_splash -exit flow/bpu_1080/path_classes.tcl > $(GRADE_DIR)/classes/$(1)_$$corner.log 2>&1; \
	    echo $$? > $(GRADE_DIR)/classes/$(1)_$$corner.status ) & \
	done; \
	wait; \
	for corner in slow fast; do \
	  echo "$(1) $$corner:"; \
	  grep '^class' $(GRADE_DIR)/classes/$(1)_$$corner.log | sed 's/^class /  /'; \
	  test "$$(cat $(GRADE_DIR)/classes/$(1)_$$corner.status)" = 0 || exit 1; \
	done
endef

# the released partition and B1 layouts timed at the grade's period, with the grade's constraints
.PHONY: retime-1080
retime-1080: $(TABLE_RESULTS)/6_final.spef $(B1_RESULTS)/6_final.spef
	$(call path_classes,released_table,bpu_table,$(GRADE_TABLE_SDC),$(TABLE_RESULTS)/6_final.v,$(TABLE_RESULTS)/6_final.spef)
	$(call path_classes,released_b1,bpu,$(GRADE_TOP_SDC),$(TABLE_RESULTS)/6_final.v,$(TABLE_RESULTS)/6_final.spef,$(B1_RESULTS)/6_final.v,$(B1_RESULTS)/6_final.spef)

# The grade must accept every clock alignment that B1 accepts, so that a chip aligned for B1 serves
# either part. Both windows come from the crossing classes of the routed layouts.
GRADE_CHECKS += check-window-1080 check-window-case
WINDOW_LOGS = $(GRADE_DIR)/classes/$(1)_slow.log $(GRADE_DIR)/classes/$(1)_fast.log

.PHONY: check-window-1080 check-window-case
check-window-1080:
	$(MAKE) --no-print-directory retime-1080 classes-1080 CLASS_RUN=grade_top
	tclsh tests/check_window.tcl bpu_1080 $(call WINDOW_LOGS,grade_top) B1 $(call WINDOW_LOGS,released_b1)

# B1 timed against the grade's window must fail, since the grade's crossings leave more room
check-window-case:
	@test -f $(GRADE_DIR)/classes/grade_top_fast.log || { echo "check-window-case: run make check-window-1080 first"; exit 1; }
	@if tclsh tests/check_window.tcl B1 $(call WINDOW_LOGS,released_b1) bpu_1080 $(call WINDOW_LOGS,grade_top); then \
	  echo "check-window-case: B1 passed against the grade's window"; exit 1; \
	fi
	@echo "check-window-case: the check fails when the reference allows more, as it must"
