# Outline report: the fixed outline of flow/config.mk against the netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was sized once, at RTL freeze, from this sum at CPS_UTILIZATION:
# a die of twice its height, long edge south, and a core inside it by
# four rows (1.08 um) on every side, on whole rows and sites
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell area       %10.1f um2" $cell_area]
puts $report [format "macro area      %10.1f um2" $macro_area]
puts $report [format "needed core     %10.1f um2 at %s %%" \
  [expr {($cell_area + $macro_area) / ($::env(CPS_UTILIZATION) / 100.0)}] $::env(CPS_UTILIZATION)]
puts $report [format "die             %10.3f x %.3f um" $die_w $die_h]
puts $report [format "die area        %10.1f um2" [expr {$die_w * $die_h}]]
puts $report [format "core            %10.3f x %.3f um" $core_w $core_h]
puts $report [format "core area       %10.1f um2" [expr {$core_w * $core_h}]]
puts $report [format "utilization     %10.1f %%" $utilization]
puts $report "die box         $::env(DIE_AREA)"
puts $report "core box        $::env(CORE_AREA)"
close $report
puts "outline: [format {%.3f x %.3f um die, cells and macros fill %.1f%% of the core} $die_w $die_h $utilization]"
