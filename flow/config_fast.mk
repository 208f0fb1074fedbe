# Alliston-CPS layout settings, faster grade

# The frozen design's settings, with the faster clock
include flow/config.mk

export SDC_FILE     = constraints/cps_fast_flow.sdc
export CPS_FLOW_SDC = constraints/cps_fast_flow.sdc

# Spare clusters after global placement (flow/spare_plan.txt, unless the
# build is release 1.1's without them)
export CPS_SPARE_PLAN ?=
export PRE_RESIZE_TCL = flow/resize_pre.tcl
