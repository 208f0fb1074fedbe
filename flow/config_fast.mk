# Alliston-CPS layout settings, faster grade

# The frozen design's settings, with the faster clock
include flow/config.mk

export SDC_FILE     = constraints/cps_fast_flow.sdc
export CPS_FLOW_SDC = constraints/cps_fast_flow.sdc
