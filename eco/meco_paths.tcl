# Timing of the changed registers' paths

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(CPS_FUNC_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Worst setup at SS and worst hold at FF into the D pins of the registers
set pins [get_pins $::env(CPS_MECO_PINS)]
if {[llength $pins] == 0} {
  utl::error FLW 975 "meco paths: no pin matches $::env(CPS_MECO_PINS)"
}
set report $::env(CPS_MECO_PATHS)
report_checks -to $pins -path_delay max -corner slow -format full_clock_expanded > $report
report_checks -to $pins -path_delay min -corner fast -format full_clock_expanded >> $report
set setup [format %.1f [get_property [lindex [find_timing_paths -to $pins -path_delay max -corner slow] 0] slack]]
set hold [format %.1f [get_property [lindex [find_timing_paths -to $pins -path_delay min -corner fast] 0] slack]]
puts "meco paths: [llength $pins] D pins, setup $setup ps at SS, hold $hold ps at FF, paths in $report"
