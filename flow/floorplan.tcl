# Pins and scan flops after the floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Read the pin order, west to east on each edge
set pins [dict create south {} north {}]
set file [open $::env(CPS_PIN_ORDER)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line edge name
  dict lappend pins $edge $name
}
close $file

# Both edges take pins on M5 tracks
set layer [[$db getTech] findLayer M5]
set tracks [[$block findTrackGrid $layer] getGridX]
set track_origin [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

proc on_track {x} {
  upvar track_origin track_origin track_pitch track_pitch
  return [expr {$track_origin + round(double($x - $track_origin) / $track_pitch) * $track_pitch}]
}

# Spread the south pins evenly, the widest whole number of tracks apart
set south [dict get $pins south]
set span [expr {[$core dx] / [llength $south] / $track_pitch}]
set pitch [expr {$span * $track_pitch}]
set first [on_track [expr {([$die xMin] + [$die xMax] - ([llength $south] - 1) * $pitch) / 2}]]
set x $first
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $dbu}] 0] -force_to_die_boundary
  incr x $pitch
}
puts "pins: [llength $south] south, [format %.3f [expr {double($pitch) / $dbu}]] um apart"

# North: each scan pair above its chain's strip, the clock at the centre
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set strip [expr {[$core dx] / $chains}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set offsets [dict create scan_en -2.4 clk 0 rst_n 2.4]
foreach name [dict get $pins north] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind chain]} {
    set x [expr {[$core xMin] + ($chain + 0.5) * $strip + ($kind eq "in" ? -0.96 : 0.96) * $dbu}]
  } else {
    set x [expr {$centre + [dict get $offsets $name] * $dbu}]
  }
  set x [on_track $x]
  place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -force_to_die_boundary
}
puts "pins: [llength [dict get $pins north]] north"

# Swap every flop for its scan twin, with the enable on scan_en.
# The scan input loops back from the flop's own output until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d)_(ASAP7_75t_\w+)$} $master -> edge size flavor]} continue
  set twin [$db findMaster SDF${edge}${size}_$flavor]
  set name [$inst getName]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  incr swapped
}

# Every flop left must have a twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DH* $master] || [string match DL* $master]} {
    utl::error FLW 901 "[$inst getName] ($master) has no scan twin"
  }
}
puts "scan: $swapped flops swapped for their scan twins"
