# Metal-only change on the faster grade

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Note every instance's master, place and orientation
set base [dict create]
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Names in the edits are those of the netlist, without DEF escapes
proc meco_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [expr {$kind eq "inst" ? [$block findInst $candidate] : [$block findNet $candidate]}]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

# Move one pin onto a net, made if it is new. Spares and their tie nets are
# dont_touch, so that hold is taken off for the edit and put back after it.
set ::meco_touched [dict create]
set ::meco_locked {}
set ::meco_created 0
proc meco_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [meco_find inst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "meco: no instance $inst_name"
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::meco_locked $inst
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 971 "meco: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend ::meco_locked $old
    }
    dict set ::meco_touched [$old getName] $old
    $iterm disconnect
  }
  set net [meco_find net $net_name]
  if {$net eq "NULL"} {
    if {![string match meco_net_* $net_name]} {
      utl::error FLW 972 "meco: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    incr ::meco_created
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::meco_locked $net
  }
  $iterm connect $net
  dict set ::meco_touched [$net getName] $net
}

# Rewire the spares, then route the nets whose pins changed
global_route -start_incremental
source $::env(CPS_MECO_EDITS)
foreach {name net} $::meco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "meco: [dict size $::meco_touched] nets rerouted, $::meco_created of them new"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/meco_route_drc.rpt -verbose 0
foreach object $::meco_locked {
  $object setDoNotTouch 1
}

# The base layers stay: no instance added, removed, moved, turned or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $base $name] || [dict get $base $name] ne $now} {
    lappend changed $name
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $base]} {
  utl::error FLW 973 "meco: the base layers changed at [llength $changed] instances, such as [lindex $changed 0]"
}
puts "meco: base layers unchanged, [dict size $base] instances"

# Save as the fill stage of the change's own results
file mkdir $::env(CPS_MECO_RESULTS)
write_db $::env(CPS_MECO_RESULTS)/6_1_fill.odb
foreach stage {6_1_fill 6_final} {
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(CPS_MECO_RESULTS)/$stage.sdc
}
puts "meco: written $::env(CPS_MECO_RESULTS)/6_1_fill.odb"
