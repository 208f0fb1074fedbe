# SLVT excess in a copy of a final database

read_db $::env(RESULTS_DIR)/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set target_pct $::env(CPS_FAULT_SLVT_PCT)

# Count standard cells as the SLVT check does, and find each one's SLVT twin
set cells 0
set slvt 0
set swaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  } elseif {[regsub {_(L|R)$} $name _SL twin] && [set twin_master [$db findMaster $twin]] ne "NULL"} {
    lappend swaps $inst $twin_master
  }
}
puts "slvt fault: [format {%.1f%%} [expr {100.0 * $slvt / $cells}]] SLVT of $cells cells, [expr {[llength $swaps] / 2}] with an SLVT twin"

# Swap cells to their twins until the share passes the target
set swapped 0
foreach {inst twin_master} $swaps {
  if {100.0 * $slvt / $cells > $target_pct} break
  if {![$inst swapMaster $twin_master]} {
    puts "slvt fault: FAIL [$inst getName] does not take [$twin_master getName]"
    exit 1
  }
  incr slvt
  incr swapped
}
set share [expr {100.0 * $slvt / $cells}]
if {$share <= $target_pct} {
  puts "slvt fault: FAIL only [format {%.1f%%} $share] SLVT reached"
  exit 1
}

# Write beside the database and rename, so that a file shared with another
# build is left alone
set database $::env(RESULTS_DIR)/6_final.odb
write_db $database.fault
file rename -force $database.fault $database
puts "slvt fault: planted, $swapped cells swapped, [format {%.1f%%} $share] SLVT of $cells cells in $database"
