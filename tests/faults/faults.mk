# Faults planted in a copy of the layout databases

include Makefile

CPS_FAULT_SLVT_PCT ?= 40
CPS_FAULT_PORT ?= rsp0_valid
CPS_FAULT_SPARE ?= spare_engine_07_nand2_2
FAULT_RUN = flow/orfs_run.sh $(FLOW_LOGS)/$(1).log "$(2)" $(ORFS) run RUN_SCRIPT=tests/faults/$(1).tcl RUN_LOG_NAME_STEM=$(1)

.PHONY: fault-slvt fault-skew fault-spare-touch

# Standard cells swapped to SLVT past the limit
fault-slvt:
	@$(call FAULT_RUN,slvt_excess,slvt fault: planted) CPS_FAULT_SLVT_PCT=$(CPS_FAULT_SLVT_PCT)

# A port flop clocked from the root of the tree
fault-skew:
	@$(call FAULT_RUN,skew_root_flop,skew fault: planted) CPS_FAULT_PORT=$(CPS_FAULT_PORT)

# A spare cell that repair may size or remove
fault-spare-touch:
	@$(call FAULT_RUN,spare_touch,spare fault: planted) CPS_FAULT_SPARE=$(CPS_FAULT_SPARE)
