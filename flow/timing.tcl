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

# SLVT share of the standard cells
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts "timing: [format {SLVT %.1f%% of %d cells} [expr {100.0 * $slvt / $cells}] $cells]"

# Buffer tree of scan_en: buffers and the largest fanout inside it
set queue [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr buffers
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "timing: scan_en tree of $buffers buffers, at most $widest loads on a net"
