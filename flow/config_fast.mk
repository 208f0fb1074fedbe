# Alliston-CPS layout settings, faster grade

# The frozen design's settings, with the faster clock
include flow/config.mk

export SDC_FILE     = constraints/cps_fast_flow.sdc
export CPS_FLOW_SDC = constraints/cps_fast_flow.sdc

# Spare clusters after global placement (flow/spare_plan.txt, unless the
# build is release 1.1's without them)
export CPS_SPARE_PLAN ?=
export PRE_RESIZE_TCL = flow/resize_pre.tcl

# Hold repair to 10 ps with spares: sign-off read the staging write data into
# the data macros 5 ps worse than the flow (+0.7 ps against +5.6 ps, run
# S12). Release 1.1's build keeps its 5 ps, so that it rebuilds its views.
export HOLD_SLACK_MARGIN      = $(if $(CPS_SPARE_PLAN),10,5)
export CPS_ROUTED_HOLD_MARGIN = $(if $(CPS_SPARE_PLAN),10,5)
