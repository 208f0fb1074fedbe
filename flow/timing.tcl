# Timing of a stage in functional mode: setup at the slow corner, hold at the fast one

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CPS_TIMING_STAGE)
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

set report $::env(REPORTS_DIR)/${stage}_timing_func.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 40 -format summary >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 20 -format summary >> $report
report_checks -path_delay min -group_path_count 3 >> $report
puts "timing: [format {WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps} [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]], report in $report"

# SLVT share of the standard cells
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts "timing: [format {SLVT %.1f%% of %d cells} $share $cells]"
set limit $::env(CPS_SLVT_LIMIT_PCT)
puts "slvt: [expr {$share <= $limit ? {PASS} : {FAIL}}] [format {%.1f%% of %d cells, at most %s%%} $share $cells $limit]"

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
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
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
