# Port flop clocked from the root of the clock tree

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set port $::env(CPS_FAULT_PORT)

# Follow the port back through buffers and inverters to its flop
set net [[$block findBTerm $port] getNet]
set flop ""
for {set depth 0} {$depth < 8 && $flop eq ""} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} break
  set clock_pin [$driver findITerm CLK]
  if {$clock_pin ne "NULL"} {
    set flop $driver
  } elseif {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  } else {
    break
  }
}
if {$flop eq ""} {
  puts "skew fault: FAIL no flop found behind $port"
  exit 1
}

# Move its clock pin from the leaf net to the clock port's net
set leaf [$clock_pin getNet]
set root [[$block findBTerm clk] getNet]
$clock_pin disconnect
$clock_pin connect $root

set database $::env(RESULTS_DIR)/6_final.odb
write_db $database.fault
file rename -force $database.fault $database
puts "skew fault: planted, [$flop getName] behind $port clocked from [$root getName] instead of [$leaf getName]"
