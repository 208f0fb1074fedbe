# Setup timing at placement: slow corner, functional mode

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(CPS_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_timing_func_slow.rpt
report_wns > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 40 -format summary >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $report
puts "timing: [format {WNS %.1f ps, TNS %.1f ps} [sta::worst_slack -max] [sta::total_negative_slack -max]], report in $report"
