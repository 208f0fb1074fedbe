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
include scripts/pictures.mk
include eco/eco.mk
include eco/eco_layout.mk
include flow/fast.mk
include eco/meco.mk
include eco/meco_layout.mk
include scripts/layers.mk

.PHONY: help check ci meco-early signoff-early-check signoff signoff-frozen signoff-eco signoff-fast signoff-meco signoff-fast11 own-checks own-checks-eco own-checks-fast own-checks-meco frozen-check eco-early fast-early-ci flow-ci-serial

help:
	@echo "make check      what CI runs: sign-off of lock, design, bench, coverage and mutants, the lock, design and bench of the late change, the faster grade and the metal-only change, then the flow through placement and the early sign-off of every level"
	@echo "make bench      every testbench run"
	@echo "make model      the protocol and pipeline model checks"
	@echo "make synth      synthesis of cps_top (CREDIT_BANKS=$(CREDIT_BANKS))"
	@echo "make place      floorplan and placement"
	@echo "make flow-ci    placement, equivalence, early sign-off and the floorplan check"
	@echo "make scan-check scan shift simulation of the layout netlist through every chain"
	@echo "make reset-check four-state reset simulation of the layout netlist"
	@echo "make signoff    every level from RTL to GDS (cps, cps_eco, cps_fast, cps_meco) with the sign-off command and the own checks of each, and the rebuild of release 1.1's faster grade against its views (SIGNOFF_LEVELS selects)"
	@echo "make handoff    hand-off views of the four databases (make views copies the small ones to views/)"
	@echo "make pictures   layout and floorplan pictures of the routed layout in build/pictures (make pictures-doc copies them to doc/)"
	@echo "make eco-src    the late change: rtl/, tb/ and design.json copied and patched to build/eco/src (eco-bench, eco-synth run on it)"
	@echo "make fast-gds   the faster grade with spares in build/fast (FAST_SPARES=0: release 1.1's, without spares, in build/fast11)"
	@echo "make meco       the metal-only change on the routed faster grade, checked against views/cps_fast/base_layers.txt (meco-bench runs its testbench)"

# run the function sign-off checks, coverage included from RTL freeze on,
# those of the late change's, the faster grade's and the metal-only change's
# sources, then the flow through placement and the early sign-off of every
# level
check:
	signoff run signoff/cps.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function
	$(MAKE) eco-src
	signoff run signoff/cps_eco.toml --only lock,design,bench --out $(BUILD)/signoff/eco_function
	$(MAKE) fast-checks
	signoff run signoff/cps_fast.toml --only lock,design,bench --out $(BUILD)/signoff/fast_function
	$(MAKE) meco-src
	signoff run signoff/cps_meco.toml --only lock,design,bench --out $(BUILD)/signoff/meco_function
	$(MAKE) -j 4 --output-sync=target flow-ci-serial eco-early fast-early-ci meco-early

ci: check

# The flow's stages run one at a time inside each of these: a stage's make
# call names several steps, which must not share the parallel job slots
flow-ci-serial:
	$(MAKE) -j1 --no-print-directory flow-ci

# Early sign-off of the other levels: the ECO on its synthesized netlist,
# since CI doesn't lay it out, and the faster grade on its global placement
eco-early: eco-synth
	$(SIGNOFF_RUN) signoff/cps_eco.toml --early $(ECO_SYNTH_DIR)/cps_top.v --out $(BUILD)/signoff/eco_early -j $(FLOW_CORES)

# The metal-only change on its synthesized netlist, since CI doesn't lay it out
meco-early: meco-synth
	$(SIGNOFF_RUN) signoff/cps_meco.toml --early $(MECO_SYNTH_DIR)/cps_top.v --out $(BUILD)/signoff/meco_early -j $(FLOW_CORES)

fast-early-ci:
	$(MAKE) -j1 --no-print-directory fast-early SIGNOFF_CONFIG=signoff/cps_fast.toml

# Sign-off: the layout from the RTL to GDS, the sign-off command on it, and
# the project's own checks of what the command doesn't measure. Each own
# check writes one result line; a check that can't run fails.
SIGNOFF_OUT   = $(BUILD)/signoff/full
SIGNOFF_JOBS ?= 4
OWN_DIR       = $(BUILD)/signoff/own
FINAL_NETLIST = $(BUILD)/flow/export/6_final.v
OWN_CHECKS    = fpcheck:fpcheck-final slvt:slvt skew:skew scan:scan-check reset:reset-check

# Run each check of a list NAME:TARGET with the given settings; one result
# line each in $(1)/results.txt
define run_own_checks
	@mkdir -p $(1)
	@rm -f $(1)/results.txt
	@for pair in $(2); do \
	  name=$${pair%%:*}; target=$${pair#*:}; \
	  if $(MAKE) --no-print-directory $$target $(3) CHECKS_DIR=$(1) > $(1)/$$name.log 2>&1; then \
	    echo "$$name: PASS $$(tail -n 1 $(1)/$$name.log | sed "s/^[a-z-]*: PASS,* *//")" >> $(1)/results.txt; \
	  else \
	    echo "$$name: FAIL see $(1)/$$name.log: $$(tail -n 1 $(1)/$$name.log | sed "s/^[a-z-]*: FAIL,* *//")" >> $(1)/results.txt; \
	  fi; \
	done
	@cat $(1)/results.txt
endef

own-checks: gds
	$(call run_own_checks,$(OWN_DIR),$(OWN_CHECKS),SKEW_STAGE=6_final NETLIST=$(FINAL_NETLIST))

# The same checks of the ECO's layout, and its macros and pins against the
# frozen layout's
OWN_ECO_DIR    = $(BUILD)/signoff/own_eco
OWN_ECO_CHECKS = fpcheck:fpcheck-run slvt:slvt-run skew:skew scan:scan-check reset:reset-check frozen:frozen-check
ECO_NETLIST    = $(ECO_EXPORT_DIR)/6_final.v

own-checks-eco: eco
	$(call run_own_checks,$(OWN_ECO_DIR),$(OWN_ECO_CHECKS),SKEW_STAGE=6_final NETLIST=$(ECO_NETLIST) \
	  FINAL_DEF=$(ECO_EXPORT_DIR)/6_final.def ORFS_VARIANT=FLOW_VARIANT=eco)

# Sign-off of the ECO's layout, after its own checks and a fresh build of its
# hand-off views, which the run compares with the copies in views/cps_eco
SIGNOFF_ECO_OUT = $(BUILD)/signoff/eco_full
signoff-eco: own-checks-eco handoff-eco
	@signoff run signoff/cps_eco.toml --out $(SIGNOFF_ECO_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/eco_full.log 2>&1; \
	  grep -E "^ *(PASS|FAIL|ERROR|N/A) |^SIGNOFF" $(BUILD)/signoff/eco_full.log
	@python3 scripts/signoff_summary.py $(SIGNOFF_ECO_OUT)/report.json $(OWN_ECO_DIR)/results.txt \
	  --title "Sign-off of the ECO, commit $(SIGNOFF_COMMIT)" > $(BUILD)/signoff/summary_eco.rst; \
	  status=$$?; tail -n 1 $(BUILD)/signoff/summary_eco.rst; exit $$status

frozen-check:
	@python3 scripts/frozen_check.py $(FLOW_DIR)/export/6_final.def $(ECO_EXPORT_DIR)/6_final.def

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_COMMIT := $(shell git rev-parse --short HEAD 2> /dev/null)$(if $(shell git status --porcelain --untracked-files=no 2> /dev/null),+)

# The frozen design's sign-off, after its own checks and a fresh build of its
# hand-off views, which the run compares with the copies in views/cps
signoff-frozen: own-checks handoff-frozen
	@signoff run signoff/cps.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/full.log 2>&1; \
	  grep -E "^ *(PASS|FAIL|ERROR|N/A) |^SIGNOFF" $(BUILD)/signoff/full.log
	@python3 scripts/signoff_summary.py $(SIGNOFF_OUT)/report.json $(OWN_DIR)/results.txt \
	  --title "Sign-off of commit $(SIGNOFF_COMMIT)" > $(BUILD)/signoff/summary.rst; \
	  status=$$?; tail -n 1 $(BUILD)/signoff/summary.rst; exit $$status

# The faster grade's own checks: those of the frozen layout, with its signal
# pins and supply straps against the frozen layout's
OWN_FAST_DIR    = $(BUILD)/signoff/own_fast
OWN_FAST_CHECKS = fpcheck:fast-fpcheck-run slvt:fast-slvt-run skew:fast-skew scan:scan-check reset:reset-check \
                  frozen:frozen-check-fast
FAST_NETLIST    = $(FAST_DIR)/export/6_final.v

own-checks-fast: fast-gds gds
	$(call run_own_checks,$(OWN_FAST_DIR),$(OWN_FAST_CHECKS),SKEW_STAGE=6_final NETLIST=$(FAST_NETLIST) \
	  FROZEN_DEF=$(FAST_DIR)/export/6_final.def)

# Sign-off of the faster grade, after its own checks
SIGNOFF_FAST_OUT = $(BUILD)/signoff/fast_full
signoff-fast: own-checks-fast handoff-fast
	@signoff run signoff/cps_fast.toml --out $(SIGNOFF_FAST_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/fast_full.log 2>&1; \
	  grep -E "^ *(PASS|FAIL|ERROR|N/A) |^SIGNOFF" $(BUILD)/signoff/fast_full.log
	@python3 scripts/signoff_summary.py $(SIGNOFF_FAST_OUT)/report.json $(OWN_FAST_DIR)/results.txt \
	  --title "Sign-off of the faster grade, commit $(SIGNOFF_COMMIT)" > $(BUILD)/signoff/summary_fast.rst; \
	  status=$$?; tail -n 1 $(BUILD)/signoff/summary_fast.rst; exit $$status

# The metal-only change's own checks: those of the faster grade on its
# variant, its base against the record, and its netlist changes inside the
# changed registers' cones
OWN_MECO_DIR    = $(BUILD)/signoff/own_meco
MECO_NETLIST    = $(FAST_DIR)/meco_export/6_final.v
MECO_DEF        = $(FAST_DIR)/meco_export/6_final.def
OWN_MECO_CHECKS = fpcheck:fast-fpcheck-run slvt:fast-slvt-run skew:fast-skew scan:scan-check reset:reset-check \
                  frozen:frozen-check-fast base:base-check cones:eco-cone-check

own-checks-meco: meco-gds gds
	$(call run_own_checks,$(OWN_MECO_DIR),$(OWN_MECO_CHECKS),SKEW_STAGE=6_final NETLIST=$(MECO_NETLIST) \
	  FINAL_DEF=$(MECO_DEF) FROZEN_DEF=$(MECO_DEF) BASE_DEF=$(MECO_DEF) ORFS_VARIANT=FLOW_VARIANT=meco \
	  CPS_SPARES_USED=$(CURDIR)/$(MECO_FLOW_DIR)/patch.txt ECO_CONE_START=$(FAST_DIR)/export/6_final.v \
	  ECO_CONE_NETLIST=$(MECO_NETLIST) ECO_CONE_REGISTERS=$(MECO_REGISTERS))

# Sign-off of the metal-only change, after its own checks
SIGNOFF_MECO_OUT = $(BUILD)/signoff/meco_full
signoff-meco: own-checks-meco handoff-meco
	@signoff run signoff/cps_meco.toml --out $(SIGNOFF_MECO_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/meco_full.log 2>&1; \
	  grep -E "^ *(PASS|FAIL|ERROR|N/A) |^SIGNOFF" $(BUILD)/signoff/meco_full.log
	@python3 scripts/signoff_summary.py $(SIGNOFF_MECO_OUT)/report.json $(OWN_MECO_DIR)/results.txt \
	  --title "Sign-off of the metal-only change, commit $(SIGNOFF_COMMIT)" > $(BUILD)/signoff/summary_meco.rst; \
	  status=$$?; tail -n 1 $(BUILD)/signoff/summary_meco.rst; exit $$status

# Release 1.1's faster grade, rebuilt without spares, against its delivered
# views. It holds only at commit 0e41c39, whose RTL that grade was built from,
# so no level of this tree runs it.
signoff-fast11: fast11-check

# Every level, or those that SIGNOFF_LEVELS names (eco, frozen, fast, meco);
# each is run even if another fails, and the target fails if any does
SIGNOFF_LEVELS ?= eco frozen fast meco
signoff:
	@status=0; \
	  for level in $(SIGNOFF_LEVELS); do \
	    case $$level in eco|frozen|fast|meco|fast11) ;; *) echo "signoff: unknown level $$level (eco, frozen, fast, meco, fast11)"; exit 1;; esac; \
	    $(MAKE) --no-print-directory signoff-$$level || status=1; \
	  done; \
	  exit $$status
