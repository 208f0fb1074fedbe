# Alliston-CPS build

SHELL := /bin/bash
.DEFAULT_GOAL := help

CREDIT_BANKS ?= 4
BUILD := build

include tools/tools.mk
include flow/flow.mk
include tb/tb.mk
include model/model.mk
include scripts/checks.mk

.PHONY: help check ci signoff-early-check

help:
	@echo "make check      what CI runs: sign-off of lock, design, bench and mutants, then the flow through placement"
	@echo "make bench      every testbench run"
	@echo "make model      the protocol and pipeline model checks"
	@echo "make synth      synthesis of cps_top (CREDIT_BANKS=$(CREDIT_BANKS))"
	@echo "make place      floorplan and placement"
	@echo "make flow-ci    placement, equivalence, early sign-off and the floorplan check"
	@echo "make scan-check scan shift simulation of the layout netlist through every chain"
	@echo "make reset-check four-state reset simulation of the layout netlist"

# run the function sign-off checks, then the flow through placement
check:
	signoff run signoff/cps.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/function
	$(MAKE) flow-ci

ci: check
