SHELL := /bin/bash
.DEFAULT_GOAL := check

BUILD ?= build

include $(wildcard tools/*.mk)
include $(wildcard mk/*.mk)

.PHONY: check
check: bench

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
