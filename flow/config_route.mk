# Alliston-CPS settings from the clock tree to GDS

# Clock tree: M5 wires, the SRAMs on buffers of their own off the register
# tree, and a tree of its own for scan_en. CTS_ARGS replaces the stock
# options, so those that still count are repeated.
export PRE_CTS_TCL            = flow/cts_pre.tcl
export POST_CTS_TCL           = flow/cts_post.tcl
export CPS_MACRO_KEEPOUT      = $(MACRO_ROWS_HALO_X)
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                                -root_buf BUFx24_ASAP7_75t_L -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
                                -max_skew 30
export MIN_CLK_ROUTING_LAYER  = M5

# Repair after the tree runs in the post-tree hook, with the constraints read
# again so that port budgets follow the tree (SDC_FILE is unset by then)
export SKIP_CTS_REPAIR_TIMING = 1
export CPS_FLOW_SDC           = constraints/cps_flow.sdc
export HOLD_SLACK_MARGIN      = 5

# Global route: room on the horizontal layers under the pin band
export PRE_GLOBAL_ROUTE_TCL   = flow/groute_pre.tcl

# Detailed route, then hold repair on extracted wires
export POST_DETAIL_ROUTE_TCL  = tools/route_repair.tcl
export CPS_ROUTED_HOLD_MARGIN = 5

# Fill cells after routing, in every flavour placed, the clock gates' RVT
# included. Decap cells are left out, since their metal can break spacing to
# routed wires; override keeps the platform from adding those of the second
# flavour to the list.
override export FILL_CELLS    = $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# Final report: the platform gives M8 and M9 no resistance
export PRE_FINAL_REPORT_TCL   = flow/final_pre.tcl

# GDS: the kit's SRAMs and register files have no layout
export GDS_ALLOW_EMPTY        = fake.*
