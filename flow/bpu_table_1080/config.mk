include $(dir $(lastword $(MAKEFILE_LIST)))../bpu_table/config.mk

# functional constraints of the 1,080 MHz grade
export SDC_FILE = $(project_dir)/constraints/bpu_table_1080_func.sdc

# pins as the released partition has them, placed before the pin placer runs
export TABLE_PIN_DEF ?= $(project_dir)/build/bpu_table/orfs/results/asap7/bpu_table/base/6_final.def
export PRE_IO_PLACEMENT_TCL = $(project_dir)/flow/bpu_table_1080/pins.tcl
