# Room for routes in the centre of the pin band

# Hold placement to a low density in the band from the middle of the push 0
# pins to the middle of the push 1 pins. Both ports' push outputs fold
# towards the centre there, and their wires need the band's horizontal tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc pin_middle {pattern} {
  set xs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
}

set left [pin_middle push0_*]
set right [pin_middle push1_*]
set top [expr {[$core yMin] + round($::env(CPS_BAND_ROOM_HEIGHT) * $dbu)}]
set blockage [odb::dbBlockage_create $block $left [$core yMin] $right $top]
$blockage setMaxDensity $::env(CPS_BAND_ROOM_DENSITY)

# Soft, so that legalization may keep the taps in it
$blockage setSoft
puts [format "band: cells at %s%% at most in %.1f to %.1f um, up to %.1f um" $::env(CPS_BAND_ROOM_DENSITY) \
  [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]

# Hold the staging channels to a lower density too: the data macros' pins face
# them, and their write and read data run up and down beside those pins
set channels 0
foreach west [$block getInsts] {
  if {[[$west getMaster] getName] ne "fakeram7_64x256" || [$west getOrient] ne "MY"} continue
  set west_box [$west getBBox]
  foreach east [$block getInsts] {
    set east_box [$east getBBox]
    if {[[$east getMaster] getName] ne "fakeram7_64x256" || [$east getOrient] ne "R0"} continue
    if {[$east_box yMin] != [$west_box yMin] || [$east_box xMin] < [$west_box xMax]} continue
    if {[$east_box xMin] - [$west_box xMax] > round(2 * $::env(CPS_STAGING_CHANNEL) * $dbu)} continue
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    $blockage setMaxDensity $::env(CPS_CHANNEL_ROOM_DENSITY)
    $blockage setSoft
    incr channels
  }
}
puts "band: cells at $::env(CPS_CHANNEL_ROOM_DENSITY)% at most in $channels staging channel pieces"
