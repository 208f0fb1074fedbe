# Global route set-up

# Give the horizontal layers M4 and M6 more room than the platform's 0.25 on
# every layer. Overflow under the pin band was on M2, M4 and M6, while the
# vertical layers there carried under a third of their tracks. M2 keeps the
# margin for pin access.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.25

# Put a buffer between each output port and logic that shares its net. The
# scan outputs share the last register's output with functional logic, and
# repair can take their port buffers out. Kept from later repair.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  set name port_buffer_[string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block ${name}_net]
  $bterm disconnect
  $bterm connect $port_net
  foreach iterm [$buffer getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    $iterm connect [expr {[$mterm getIoType] eq "INPUT" ? $net : $port_net}]
  }
  $buffer setDoNotTouch 1
  $port_net setDoNotTouch 1
  incr buffered
}
global_connect
puts "groute: $buffered output ports buffered"
