# Trial outline from the synthesized netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas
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

# Size the core at the target utilization, long edge south, on the row and site grid
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / ($::env(CPS_UTILIZATION) / 100.0)}]
set height [expr {sqrt($core_area / $::env(CPS_ASPECT))}]
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {round($::env(CPS_ASPECT) * $height / $site_width) * $site_width}]
set margin $::env(CPS_CORE_MARGIN)

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

# Report the derivation
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell area       %10.1f um2" $cell_area]
puts $report [format "macro area      %10.1f um2" $macro_area]
puts $report [format "utilization     %10.1f %%" $::env(CPS_UTILIZATION)]
puts $report [format "core            %10.3f x %.3f um" $width $height]
puts $report [format "core area       %10.1f um2" [expr {$width * $height}]]
puts $report "die area        $::env(DIE_AREA)"
puts $report "core box        $::env(CORE_AREA)"
close $report
puts "outline: [format {%.3f x %.3f um core for %.0f um2 of cells and %.0f um2 of macros} $width $height $cell_area $macro_area]"
