# Setup paths of a stage by endpoint, for the path groups of the plan

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CPS_PATHS_STAGE)
load_design $stage.odb $stage.sdc

# Behind the tree, port budgets count from the mean clock arrival
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(CPS_FUNC_SDC)
if {![string match 3_* $stage]} {
  set_propagated_clock [all_clocks]
}

# Parasitics as far as the stage has wires
if {[string match 3_* $stage] || [string match 4_* $stage]} {
  estimate_parasitics -placement
} elseif {$stage eq "5_1_grt"} {
  global_route
  estimate_parasitics -global_routing
} else {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# List every endpoint within the margin, worst path each
set report $::env(CPS_PATHS_REPORT)
report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $::env(CPS_PATHS_MARGIN) -format summary > $report
puts "paths: [format {WNS %.1f ps} [sta::worst_slack -max]], endpoints within $::env(CPS_PATHS_MARGIN) ps in $report"
