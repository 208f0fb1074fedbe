# Scan and reset checks of a layout netlist

NETLIST      ?= build/flow/export/3_place.v
CHECKS_DIR   ?= build/checks
FLOW_HOME    ?= /opt/orfs/flow
CELL_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_MODELS ?= $(sort $(wildcard rtl/models/*.sv))
CHECK_JOBS   ?= 4

# Four-state netlist runs
NETLIST_SIM  ?= tools/netlist_sim.sh

.PHONY: scan-check reset-check scan-check-selftest reset-check-selftest

# Shift a pattern through every scan chain
scan-check:
	@python3 scripts/scan_shift/scan_check.py --netlist $(NETLIST) --kit $(CELL_VERILOG) \
	  --liberty $(CELL_LIBERTY) --models $(CHECK_MODELS) --out $(CHECKS_DIR)/scan --jobs $(CHECK_JOBS)

# Reset from X and initialize, with the control outputs watched
reset-check:
	@python3 scripts/reset_check/reset_check.py --netlist $(NETLIST) --kit $(CELL_VERILOG) \
	  --models $(CHECK_MODELS) --simulator "$(NETLIST_SIM)" --out $(CHECKS_DIR)/reset

# Each check must fail on a broken copy of the netlist, and in its
# simulation, not in a step before it. SCAN_BREAK picks the fault: swap, cut
# or gate.
SCAN_BREAK ?= swap
BROKEN_DIR = $(CHECKS_DIR)/broken
scan-check-selftest:
	@mkdir -p $(BROKEN_DIR)
	@python3 scripts/scan_shift/break_chain.py --netlist $(NETLIST) --kit $(CELL_VERILOG) \
	  --models $(CHECK_MODELS) --mode $(SCAN_BREAK) --out $(BROKEN_DIR)/scan_$(SCAN_BREAK).v
	@$(MAKE) --no-print-directory -f scripts/checks.mk scan-check NETLIST=$(BROKEN_DIR)/scan_$(SCAN_BREAK).v \
	  CHECKS_DIR=$(BROKEN_DIR)/scan_$(SCAN_BREAK) > $(BROKEN_DIR)/scan_$(SCAN_BREAK).log 2>&1; \
	status=$$?; grep -E '^(chains|scan|scan-check): (FAIL|PASS)' $(BROKEN_DIR)/scan_$(SCAN_BREAK).log; \
	if [ $$status -ne 0 ] && grep -q '^scan: FAIL chain' $(BROKEN_DIR)/scan_$(SCAN_BREAK).log; then \
	  echo "scan-check-selftest: PASS the shift simulation failed on the broken netlist ($(SCAN_BREAK))"; \
	else \
	  echo "scan-check-selftest: FAIL the shift simulation did not fail on the broken netlist ($(SCAN_BREAK))"; exit 1; \
	fi

reset-check-selftest:
	@mkdir -p $(BROKEN_DIR)
	@python3 scripts/reset_check/drop_reset.py --netlist $(NETLIST) --kit $(CELL_VERILOG) \
	  --models $(CHECK_MODELS) --out $(BROKEN_DIR)/reset_drop.v
	@$(MAKE) --no-print-directory -f scripts/checks.mk reset-check NETLIST=$(BROKEN_DIR)/reset_drop.v \
	  CHECKS_DIR=$(BROKEN_DIR)/reset_drop > $(BROKEN_DIR)/reset_drop.log 2>&1; \
	status=$$?; grep -E '^(reset|reset-check): (FAIL|PASS)' $(BROKEN_DIR)/reset_drop.log; \
	if [ $$status -ne 0 ] && grep -q '^reset: FAIL edge' $(BROKEN_DIR)/reset_drop.log; then \
	  echo "reset-check-selftest: PASS the reset run failed on the netlist with an output flop out of reset"; \
	else \
	  echo "reset-check-selftest: FAIL the reset run did not fail on the netlist with an output flop out of reset"; exit 1; \
	fi

# A new implementation against the frozen layout: die, signal pins, and the
# supply wires on M8 and M9, whose M9 straps are the block's supply pins.
# Macros may move. Give the new layout's DEF as FROZEN_DEF=path.
FROZEN_START ?= build/flow/export/6_final.def
FROZEN_DEF   ?=
.PHONY: frozen-check-fast
frozen-check-fast:
	@if [ -z "$(FROZEN_DEF)" ]; then echo "frozen-check: FAIL no DEF given (FROZEN_DEF=path)"; exit 1; fi
	@python3 scripts/frozen_check.py --interface $(FROZEN_START) $(FROZEN_DEF)
