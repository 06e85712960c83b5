include $(dir $(lastword $(MAKEFILE_LIST)))../bpu_table/config.mk

# partition sources of the D0 copy, with the clock gate wrapper once its patch adds it
d0_rtl_dir := $(project_dir)/build/bpu_d0/src/rtl
export VERILOG_FILES = $(d0_rtl_dir)/bpu_pkg.sv $(d0_rtl_dir)/bpu_sram_bank.sv \
  $(wildcard $(d0_rtl_dir)/bpu_clock_gate.sv $(d0_rtl_dir)/bpu_table*.sv)

# the chain keeps each clock gate's registers together
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(project_dir)/flow/bpu_table_d0/scan_stitch.tcl
