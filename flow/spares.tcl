# Spare cell clusters

# Each unit instance gets the clusters of flow/spare_plan.txt, placed at the
# centres of its flops after global placement. The combinational spares and
# tie cells are dont_touch, so that repair and resizing leave them alone.
# Spare flops stay free, because a dont_touch flop stops the tree builder;
# their clock pins join the root clock net here, so the tree gives them an
# ungated leaf and is balanced with them.
global block db dbu core keepouts band_top margin_x margin_y tie_master cluster clock_net
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

if {![info exists ::env(CPS_SPARE_PLAN)] || $::env(CPS_SPARE_PLAN) eq ""} {
  puts "spares: none planned"
  return
}

# Read the plan
set cluster {}
set units {}
set plan [open $::env(CPS_SPARE_PLAN)]
while {[gets $plan line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch [lindex $line 0] {
    tie    { set tie_master [lindex $line 1] }
    cell   { lappend cluster [lrange $line 1 3] }
    unit   { lappend units [lrange $line 1 4] }
    reach  -
    needed -
    least  { }
    default { utl::error FLW 960 "spares: unknown line in the plan: $line" }
  }
}
close $plan

# The root clock net, which the ungated flops share
set clock_net [[$block findBTerm clk] getNet]
set root_sinks 0
foreach iterm [$clock_net getITerms] {
  if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    incr root_sinks
  }
}
if {$root_sinks < 100} {
  utl::error FLW 961 "spares: the clock port's net [$clock_net getName] has only $root_sinks flops"
}

# Places that a cluster must avoid: macros, the blockages over their
# keep-outs, and the low-density room of the pin band. The staging channels'
# rooms stay open to spares, since their flops would have none in reach.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set band_top [expr {[$core yMin] + round($::env(CPS_SOUTH_BAND) * $dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box yMin] >= $band_top} continue
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A cluster spans about 6 x 1.5 um; keep that much clear of each keep-out
set margin_x [expr {round(4.0 * $dbu)}]
set margin_y [expr {round(2.0 * $dbu)}]

proc blocked {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $::margin_x && $x < $x1 + $::margin_x && $y > $y0 - $::margin_y && $y < $y1 + $::margin_y} {
      return 1
    }
  }
  return 0
}

# Move a centre to the nearest free place on a 1 um grid, in its own region
# (the pin band or above it)
proc legal_place {x y in_band} {
  set step [expr {round(1.0 * $::dbu)}]
  set core $::core
  set y_low [expr {$in_band ? [$core yMin] + $::margin_y : $::band_top}]
  set y_high [expr {$in_band ? $::band_top - $::margin_y : [$core yMax] - $::margin_y}]
  set x_low [expr {[$core xMin] + $::margin_x}]
  set x_high [expr {[$core xMax] - $::margin_x}]
  for {set ring 0} {$ring < 400} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      foreach dy [list [expr {-$ring + abs($dx)}] [expr {$ring - abs($dx)}]] {
        set cx [expr {$x + $dx * $step}]
        set cy [expr {$y + $dy * $step}]
        if {$cx < $x_low || $cx > $x_high || $cy < $y_low || $cy > $y_high} continue
        if {![blocked $cx $cy]} {
          return [list $cx $cy]
        }
      }
    }
  }
  utl::error FLW 962 "spares: no free place near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
}

# Centres of k clusters among points, by Lloyd's iterations from points
# spread evenly along x; deterministic, so runs repeat
proc centres {points count} {
  set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
  set total [llength $points]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    lappend result [lindex $points [expr {int(($i + 0.5) * $total / $count)}]]
  }
  for {set round 0} {$round < 30} {incr round} {
    set sums {}
    for {set i 0} {$i < $count} {incr i} {
      lappend sums {0 0 0}
    }
    foreach point $points {
      lassign $point px py
      set best 0
      set best_distance -1
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $result $i] cx cy
        set distance [expr {abs($px - $cx) + abs($py - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $px}] [expr {$sy + $py}] [expr {$n + 1}]]
    }
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $sums $i] sx sy n
      if {$n > 0} {
        lset result $i [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
  return $result
}

# Create one cluster round a centre: three rows of cells from its left end
proc make_cluster {name x y} {
  set block $::block
  set row_height [expr {round(0.27 * $::dbu)}]
  set site [expr {round(0.054 * $::dbu)}]
  set members {}
  lappend members [list tie $::tie_master]
  foreach entry $::cluster {
    lassign $entry kind master count
    for {set i 1} {$i <= $count} {incr i} {
      lappend members [list ${kind}_$i $master]
    }
  }
  set low [odb::dbNet_create $block ${name}_low]
  set row 0
  set left [expr {$x - round(3.0 * $::dbu)}]
  set cursor $left
  foreach member $members {
    lassign $member suffix master_name
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 963 "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    set cx [expr {($cursor / $site) * $site}]
    set cy [expr {$y + $row * $row_height}]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [$master getWidth]}]
    if {$cursor - $left > round(6.0 * $::dbu)} {
      set cursor $left
      incr row
    }

    # Tie every input; the flop's clock joins the root net
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set iterm [$inst findITerm [$mterm getName]]
      if {$suffix eq "tie"} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $low
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $::clock_net
        } else {
          $iterm connect $low
        }
      }
    }
    if {![string match flop* $suffix]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  return [llength $members]
}

# Place each unit's clusters at the centres of the area of its flops, those
# of its pin band share in the band
set created 0
set clusters 0
set bin [expr {round(5.0 * $dbu)}]
foreach unit $units {
  lassign $unit unit_name prefix count band_count
  set band_points {}
  set upper_points {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string first "$prefix." [string map {\\ ""} [$inst getName]]] != 0} continue
    lassign [$inst getLocation] x y

    # Count each 5 um square that holds flops of the unit once, so that the
    # clusters spread over the unit's area and not only its densest part
    set square [expr {$x / $bin}],[expr {$y / $bin}]
    if {[dict exists $seen $square]} continue
    dict set seen $square 1
    set point [list [expr {($x / $bin) * $bin + $bin / 2}] [expr {($y / $bin) * $bin + $bin / 2}]]
    if {$y < $band_top} {
      lappend band_points $point
    } else {
      lappend upper_points $point
    }
  }
  set upper_count [expr {$count - $band_count}]
  if {($band_count > 0 && [llength $band_points] < $band_count) || ($upper_count > 0 && [llength $upper_points] < $upper_count)} {
    utl::error FLW 964 "spares: $prefix has [llength $band_points] flops in the band and [llength $upper_points] above it for $band_count and $upper_count clusters"
  }
  set places {}
  if {$band_count > 0} {
    foreach centre [centres $band_points $band_count] {
      lappend places [legal_place {*}$centre 1]
    }
  }
  if {$upper_count > 0} {
    foreach centre [centres $upper_points $upper_count] {
      lappend places [legal_place {*}$centre 0]
    }
  }
  set index 0
  foreach place $places {
    incr index
    incr created [make_cluster [format "spare_%s_%02d" $unit_name $index] {*}$place]
    incr clusters
  }
  puts [format "spares: %-9s %2d clusters, %2d in the pin band" $unit_name [llength $places] $band_count]
}

# Supplies of the new cells
global_connect
puts "spares: $clusters clusters, $created cells"
