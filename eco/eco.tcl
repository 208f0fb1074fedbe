# Late change on the frozen layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note every start cell's place and orientation
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Take the new netlist in with every start cell locked, so that only new
# and repair cells are placed, in the room that the fillers leave
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
source $::env(CPS_ECO_UPDATE)

# Spread the new flops over the ungated leaves of the register tree, at most
# four to a leaf, so that no leaf's load and delay grow by much. A leaf is a
# net reached from clk through buffers alone that clocks start registers.
set leaves {}
set queue [list [list [[$block findBTerm clk] getNet] 0]]
set seen [dict create]
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  set sum_x 0
  set sum_y 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue [list $next [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    } elseif {[string match SDF* $master] && [dict exists $start [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr registers
    }
  }
  if {!$inverted && $registers} {
    lappend leaves [list $net [expr {$sum_x / $registers}] [expr {$sum_y / $registers}]]
  }
}
set new_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $start [$inst getName]]} {
    lappend new_flops $inst
  }
}
set taken [dict create]
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 4} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set clock [$flop findITerm CLK]
  $clock disconnect
  $clock connect $best
  dict incr taken [$best getName]
}
puts "eco: [llength $new_flops] new flops on [dict size $taken] ungated leaves of [llength $leaves], at most four to a leaf"

# Route what changed, then repair on extracted wires as the flow does
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 0
source $::env(CPS_ROUTE_REPAIR)
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Count what the change did to the start cells
set kept 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  incr kept
  if {[dict get $start $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![string match FILL* [[$inst getMaster] getName]]} {
    incr added
  }
}
puts "eco: [llength $moved] start cells moved[expr {[llength $moved] ? " ([join [lrange $moved 0 4] {, }])" : ""}], $added cells added"
puts "eco: [format {setup WNS %.1f ps, hold WNS %.1f ps} [sta::worst_slack -max] [sta::worst_slack -min]] after repair on the routed wires"

# Save as the fill stage of the ECO's own results
file mkdir $::env(CPS_ECO_RESULTS)
write_db $::env(CPS_ECO_RESULTS)/6_1_fill.odb
foreach stage {6_1_fill 6_final} {
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(CPS_ECO_RESULTS)/$stage.sdc
}
puts "eco: written $::env(CPS_ECO_RESULTS)/6_1_fill.odb"
