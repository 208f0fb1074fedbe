# Checks on the placed design for CI

set failures 0

proc failed {text} {
  upvar failures failures
  incr failures
  puts "check: FAIL $text"
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(CPS_CHECK_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wrap the queries, so that a constraint that matches nothing is counted
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs} {
  rename $query plain_$query
  proc $query {args} "
    set found \[plain_$query {*}\$args\]
    if {!\[llength \$found\] && \"-quiet\" ni \$args} {
      lappend ::unmatched \[list $query {*}\$args\]
    }
    return \$found
  "
}

# Read the mode's constraints
read_sdc $::env(CPS_CHECK_SDC)
foreach query $::unmatched {
  failed "$::env(CPS_CHECK_SDC): $query matches nothing"
}
puts "check: $::env(CPS_CHECK_SDC) read, [llength $::unmatched] queries match nothing"

# No endpoint may go untimed
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
  failed "unconstrained endpoints or unclocked registers under $::env(CPS_CHECK_SDC)"
} else {
  puts "check: every endpoint is constrained"
}

if {!$::env(CPS_CHECK_LAYOUT)} {
  if {$failures} {
    puts "check: $failures failures"
    exit 1
  }
  puts "check: all passed"
  exit 0
}

# Macros: fixed, inside the core, on the grid, upright or mirrored, and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    failed "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    failed "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    failed "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    failed "macro $name is turned ([$inst getOrient])"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      failed "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}
puts "check: [expr {[llength $boxes] / 2}] macros looked at"

# Every supply pin on its net, and each supply net's grid in one piece
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        failed "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 10} {
  failed "[expr {$open - 10}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    failed "supply $net: $message"
  }
}
puts "check: supply pins and grid looked at"

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all passed"
