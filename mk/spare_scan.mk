SPARE_SCAN_DIR := $(abspath $(BUILD))/spare_scan
SPARE_SCAN_CASES := tied stitched enabled renamed

# The floorplan and scan check and the scan flush must leave out a spare flop (named spare_, with D,
# SI and SE on a tie cell) and pass the routed partition with one added. Both must fail when that
# flop is stitched into the chain with SE still tied, when its SE is on scan_en, and when a
# functional flop is renamed spare_ and taken off the chain with SI and SE tied.
.PHONY: check-spare-scan-case
check-spare-scan-case:
	@for file in $(TABLE_RESULTS)/6_final.def $(TABLE_FINAL_NETLIST); do \
	  test -f $$file || { echo "check-spare-scan-case: no $$file"; exit 1; }; \
	done
	rm -rf $(addprefix $(SPARE_SCAN_DIR)/,$(SPARE_SCAN_CASES))
	mkdir -p $(SPARE_SCAN_DIR)
	tclsh tests/cases/spare_scan.tcl $(TABLE_RESULTS)/6_final.def $(TABLE_FINAL_NETLIST) $(SPARE_SCAN_DIR)

	@for case in $(SPARE_SCAN_CASES); do \
	  dir=$(SPARE_SCAN_DIR)/$$case; \
	  CHECK_TARGETS_DEF=$$dir/6_final.def openroad -exit -no_init tests/check_targets.tcl > $$dir/targets.log 2>&1; \
	  echo $$? > $$dir/targets.status; \
	  $(MAKE) --no-print-directory scan-flush SCAN_LEVEL=table SCAN_NETLIST=$$dir/6_final.v SCAN_DIR=$$dir/scan > $$dir/flush.log 2>&1; \
	  echo $$? > $$dir/flush.status; \
	  echo "$$case: targets status $$(cat $$dir/targets.status), scan flush status $$(cat $$dir/flush.status)"; \
	  grep -E '^(floorplan|targets of|  )' $$dir/targets.log | sed 's/^/  /'; \
	  grep -E '^scan flush|SCAN FLUSH' $$dir/flush.log | sed 's/^/  /'; \
	done

	@failed=0; \
	expect() { \
	  status=$$(cat $(SPARE_SCAN_DIR)/$$1/$$2.status 2> /dev/null); \
	  case $$3:$$status in \
	    pass:0 | fail:[1-9]*) ;; \
	    *) echo "check-spare-scan-case: the $$2 check ended with status '$$status' on case $$1, where it must $$3"; failed=1 ;; \
	  esac; \
	  for line in "$${@:4}"; do \
	    grep -qxE -- "$$line" $(SPARE_SCAN_DIR)/$$1/$$2.log || \
	      { echo "check-spare-scan-case: the $$2 check gave no line '$$line' on case $$1"; failed=1; }; \
	  done; \
	}; \
	expect tied targets pass 'floorplan +0 findings, 1 spare flop left out .* PASS' 'targets of bpu_table: all met'; \
	expect tied flush pass 'scan flush: 1 spare flop left out' 'scan flush: chain 0 passes, [0-9]+ flops, .*' 'SCAN FLUSH PASS'; \
	expect stitched targets fail 'floorplan +1 findings, 0 spare flops left out .* FAIL' \
	  '  spare_g0_flop takes SE from another net than scan_en' 'targets of bpu_table: 1 missed'; \
	expect stitched flush fail 'scan flush: 0 spare flops left out' 'scan flush: chain 0 FAILS, pattern never seen at scan_out .*'; \
	expect enabled targets fail 'floorplan +1 findings, 0 spare flops left out .* FAIL' \
	  '  the scan chain holds [0-9]+ of [0-9]+ flops' 'targets of bpu_table: 1 missed'; \
	expect enabled flush fail 'scan flush: 0 spare flops left out' 'scan flush: chain 0 FAILS, pattern seen after [0-9]+ shifts, expected [0-9]+'; \
	expect renamed targets fail 'floorplan +2 findings, 0 spare flops left out .* FAIL' \
	  '  spare_[^ ]+ takes SE from another net than scan_en' '  the scan chain holds [0-9]+ of [0-9]+ flops' 'targets of bpu_table: 1 missed'; \
	expect renamed flush fail 'scan flush: 0 spare flops left out' 'scan flush: chain 0 FAILS, pattern seen after [0-9]+ shifts, expected [0-9]+'; \
	test $$failed -eq 0
	@echo "check-spare-scan-case: both checks leave out the tied spare flop and fail on the stitched, the enabled and the renamed one, as they must"
