ifndef SIM_MK
SIM_MK := 1

# verilator, built as the sign-off builds the testbench
VERILATOR ?= verilator
SIM_THREADS ?= 4
SIM_FLAGS = --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

# $(call sim_build,DIR,TOP,DEFINES,INCLUDE_DIRS,FILES)
sim_build = $(VERILATOR) $(SIM_FLAGS) --top-module $(2) --Mdir $(1) $(addprefix +define+,$(3)) $(addprefix -I,$(4)) $(5)

# $(call sim_run,DIR,TOP,PLUSARGS)
sim_run = $(1)/V$(2) $(3)

endif
