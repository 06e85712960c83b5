ifndef SELFCHECK_MK
SELFCHECK_MK := 1

SELFCHECK_THREADS ?= 2

# cell models from the kit's typical Liberty, every threshold
# Liberty gives no model of the clock gate, which comes from the testbench's cells.
SELFCHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SELFCHECK_LIBERTY = $(foreach vt,RVT LVT SLVT,$(addprefix $(SELFCHECK_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))

# $(call cell_models,OUTPUT)
cell_models = TMPDIR=/tmp yosys -q -p '$(foreach lib,$(SELFCHECK_LIBERTY),read_liberty -ignore_miss_func -ignore_miss_data_latch $(lib);) write_verilog -noattr $(1)'

# scan flush in two states from a random start
# $(call scan_flush_build,DIR,DEFINES,FILES)
scan_flush_build = verilator --binary --timing -j $(SELFCHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module scan_flush_tb --Mdir $(1) $(addprefix +define+,$(2)) $(3)

# $(call scan_flush_run,DIR,PLUSARGS,SEED)
scan_flush_run = $(1)/Vscan_flush_tb $(2) +verilator+rand+reset+2 +verilator+seed+$(3)

# four-state run from an unknown start, netlist cells without delays
# $(call xcheck_run,FILE_LIST,SEED)
xcheck_run = poppy sim -f $(1) --top xcheck_tb --seed $(2) --threads $(SELFCHECK_THREADS) -nospecify

# a run passes when its last line before the simulator's own report is the pass line
# $(call selfcheck_passed,LOG,LINE)
selfcheck_passed = grep -v -e '^- ' -e '^\s*Time:' $(1) | tail -n 1 | grep -qx '$(2)'

endif
