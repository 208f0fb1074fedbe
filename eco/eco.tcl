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
