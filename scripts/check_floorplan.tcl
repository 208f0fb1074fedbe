# Floorplan and scan check of a placed design

set failures 0

proc failed {text} {
  upvar #0 failures failures
  incr failures
  puts "fpcheck: FAIL $text"
}

proc passed {text} {
  puts "fpcheck: ok   $text"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The flow's settings come from its own environment (flow/config.mk)
set settings [array get ::env]

# The placed design, with the flow's LEFs
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(FPCHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "fpcheck: $::env(FPCHECK_DEF)"

# Outline: the die at the aspect ratio with the long edge south, and the
# synthesized cells and macros filling the core at the planned utilization
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [dict get $settings CPS_ASPECT]
if {abs($width / $height - $aspect) > 0.001 * $aspect} {
  failed "die is [format {%.3f x %.3f} $width $height] um, not $aspect:1 with the long edge south"
} else {
  passed "die [format {%.3f x %.3f} $width $height] um, $aspect:1"
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
# The outline was derived for the frozen netlist; an ECO's check names its report
set outline_report $::env(REPORTS_DIR)/outline.txt
if {[info exists ::env(FPCHECK_OUTLINE)]} {
  set outline_report $::env(FPCHECK_OUTLINE)
}
set outline [open $outline_report]
set text [read $outline]
close $outline
if {![regexp {cell area\s+([\d.]+)} $text -> cell_area] || ![regexp {macro area\s+([\d.]+)} $text -> macro_area]} {
  failed "no cell and macro area in the outline report"
  set cell_area 0.0
  set macro_area 0.0
}
# The outline holds the frozen netlist at the planned utilization; a later
# netlist in the same outline must leave the placer room
set frozen [expr {100.0 * [dict get $settings CPS_FROZEN_AREA] / $core_area}]
set target [dict get $settings CPS_UTILIZATION]
if {abs($frozen - $target) > 0.5} {
  failed "the frozen netlist's cells and macros fill [format %.1f $frozen]% of the core, not $target%"
} else {
  passed "the frozen netlist's cells and macros fill [format %.1f $frozen]% of the core"
}
set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set density [expr {100.0 * [dict get $settings PLACE_DENSITY]}]
if {$start >= $density} {
  failed "synthesized cells and macros fill [format %.1f $start]% of the core, the placement density is [format %.0f $density]%"
} else {
  passed "synthesized cells and macros fill [format %.1f $start]% of the core, below the placement density of [format %.0f $density]%"
}

# Utilization now, cells, taps and macros over the core; fill cells are room
set placed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set placed [expr {$placed + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $placed / $core_area}]
if {$utilization > [dict get $settings CPS_MAX_UTILIZATION]} {
  failed "placed utilization [format %.1f $utilization]% is over [dict get $settings CPS_MAX_UTILIZATION]%"
} else {
  passed "placed utilization [format %.1f $utilization]%"
}

# Keep-outs: no row and no cell within the halo of a macro
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * [$block getDbUnitsPerMicron])}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [$macro getName] [expr {[$box xMin] - $halo_x + 1}] [expr {[$box yMin] - $halo_y + 1}] \
    [expr {[$box xMax] + $halo_x - 1}] [expr {[$box yMax] + $halo_y - 1}]]
}

proc inside {keepouts box} {
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      return $name
    }
  }
  return ""
}

# Rows never, and cells once legalized; global placement may still overlap a keep-out
set intruders 0
foreach row [$block getRows] {
  set name [inside $keepouts [$row getBBox]]
  if {$name ne ""} {
    incr intruders
    if {$intruders <= 5} {
      failed "row [$row getName] reaches into the keep-out of $name"
    }
  }
}
if {$::env(FPCHECK_LEGAL)} {
  foreach cell $cells {
    set name [inside $keepouts [$cell getBBox]]
    if {$name ne ""} {
      incr intruders
      if {$intruders <= 5} {
        failed "[$cell getName] lies in the keep-out of $name"
      }
    }
  }
}

# Blockages cover each keep-out, so that global placement stays out too
set covered 0
foreach keepout $keepouts {
  lassign $keepout name x1 y1 x2 y2
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      incr covered
      break
    }
  }
}
if {$covered != [llength $keepouts]} {
  failed "[expr {[llength $keepouts] - $covered}] keep-outs have no blockage over them"
}
if {$intruders == 0 && $covered == [llength $keepouts]} {
  passed "keep-outs of [microns $halo_x] x [microns $halo_y] um round [llength $macros] macros are blocked and clear of rows[expr {$::env(FPCHECK_LEGAL) ? { and cells} : {}}]"
} elseif {$intruders > 5} {
  failed "[expr {$intruders - 5}] more rows or cells in keep-outs"
}

# Pins: each on its edge, in the order of the pin order file, on M5
set order [dict create]
set file [open $::env(CPS_PIN_ORDER)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line edge name
  dict lappend order $edge $name
}
close $file
set misplaced 0
dict for {edge names} $order {
  set last ""
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      incr misplaced
      failed "pin $name of the order file is not in the design"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
    if {($edge eq "south" && [$box yMin] != $y) || ($edge eq "north" && [$box yMax] != $y) || $layer ne "M5"} {
      incr misplaced
      failed "pin $name is not on the $edge edge on M5"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$last ne "" && $x <= $last} {
      incr misplaced
      failed "pin $name is out of order on the $edge edge"
    }
    set last $x
  }
}
set clock [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
if {abs(([$clock xMin] + [$clock xMax]) / 2 - [$die xCenter]) > 0.02 * [$die dx]} {
  incr misplaced
  failed "clk is not at the centre of the north edge"
}
set count [llength [$block getBTerms]]
set listed [expr {[llength [dict get $order south]] + [llength [dict get $order north]]}]
if {$listed != $count - 2} {
  incr misplaced
  failed "the order file lists $listed pins, the design has [expr {$count - 2}] signal pins"
}
if {$misplaced == 0} {
  passed "[llength [dict get $order south]] pins south and [llength [dict get $order north]] north in order, clk at the north centre"
}

# Macros: upright or mirrored about the vertical axis. Data macros and credit
# banks face a partner of their kind across a channel of the planned width;
# check-bit macros and context copies face the centre line.
proc pin_side {macro} {
  return [expr {[$macro getOrient] eq "MY" ? "east" : "west"}]
}
set channels [dict create fakeram7_64x256 CPS_STAGING_CHANNEL [dict get $settings CPS_BANK_MACRO] CPS_BANK_CHANNEL]
set facing 0
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY}} {
    failed "macro $name is in [$macro getOrient], not R0 or MY"
    continue
  }
  if {![dict exists $channels $master]} {
    set toward [expr {([$box xMin] + [$box xMax]) / 2 < [$die xCenter] ? "east" : "west"}]
    if {[pin_side $macro] ne $toward} {
      failed "macro $name has its pins facing [pin_side $macro], away from the centre"
    } else {
      incr facing
    }
    continue
  }
  set wanted [dict get $settings [dict get $channels $master]]
  set partner ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [[$other getMaster] getName] ne $master || [$other_box yMin] != [$box yMin]} continue
    if {[pin_side $macro] eq "east" && [$other_box xMin] > [$box xMax] && [pin_side $other] eq "west"} {
      set distance [microns [expr {[$other_box xMin] - [$box xMax]}]]
    } elseif {[pin_side $macro] eq "west" && [$other_box xMax] < [$box xMin] && [pin_side $other] eq "east"} {
      set distance [microns [expr {[$box xMin] - [$other_box xMax]}]]
    } else {
      continue
    }
    if {$partner eq "" || $distance < $gap} {
      set partner $other
      set gap $distance
    }
  }
  if {$partner eq ""} {
    failed "macro $name has no partner whose pins face its own"
  } elseif {abs($gap - $wanted) > 0.5} {
    failed "macro $name faces [$partner getName] across [format %.2f $gap] um, not $wanted"
  } else {
    incr facing
  }
}
if {$facing == [llength $macros]} {
  passed "[llength $macros] macros face their channels or the centre"
}

# Spares of the plan, which placement repair adds after global placement
proc failed_list {problems} {
  foreach problem [lrange $problems 0 4] {
    failed $problem
  }
  if {[llength $problems] > 5} {
    failed "[expr {[llength $problems] - 5}] more like these"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set spares {}
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
set planned 0
set plan_file [expr {[info exists ::env(CPS_SPARE_PLAN)] ? $::env(CPS_SPARE_PLAN) : ""}]
if {$plan_file eq ""} {
  if {[llength $spares]} {
    failed "no spares are planned, but [llength $spares] cells are named spare_*, such as [[lindex $spares 0] getName]"
  } else {
    passed "no spares planned, and no spare_* cell"
  }
} elseif {!$::env(FPCHECK_LEGAL)} {
  if {[llength $spares]} {
    failed "[llength $spares] spare cells before placement repair, which adds the plan's"
  } else {
    passed "no spares yet; placement repair adds those of $plan_file"
  }
} else {
  source scripts/spare_plan.tcl
  if {[catch {read_spare_plan $plan_file} plan]} {
    failed "the spare plan can't be read: $plan"
  } else {
    set planned 1
  }
}

# Spares that a metal-only change has taken into use, by its patch report
set used [dict create]
if {$planned && [info exists ::env(CPS_SPARES_USED)] && $::env(CPS_SPARES_USED) ne ""} {
  if {[catch {open $::env(CPS_SPARES_USED)} file]} {
    failed "can't read the spares in use: $file"
  } else {
    foreach line [split [read $file] "\n"] {
      if {[lindex $line 0] eq "spare"} {
        dict set used [lindex $line 1] 1
      }
    }
    close $file
    if {![dict size $used]} {
      failed "$::env(CPS_SPARES_USED) lists no spare in use"
    }
  }
}

# Spare count by master and by unit
if {$planned} {
  set members [dict get $plan members]
  set problems {}
  set planned_masters [dict create]
  set found_masters [dict create]
  set planned_units [dict create]
  set found_units [dict create]
  dict for {name entry} $members {
    lassign $entry master cluster kind unit_name
    dict incr planned_masters $master
    dict incr planned_units $unit_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "spare $name ($master) of cluster $cluster is missing"
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend problems "spare $name is a [[$inst getMaster] getName], not a $master"
    }
  }
  foreach inst $spares {
    set name [$inst getName]
    dict incr found_masters [[$inst getMaster] getName]
    if {[dict exists $members $name]} {
      dict incr found_units [lindex [dict get $members $name] 3]
    } else {
      lappend problems "$name ([[$inst getMaster] getName]) is not in the spare plan"
    }
  }
  failed_list $problems
  set counts {}
  foreach master [lsort -unique [concat [dict keys $planned_masters] [dict keys $found_masters]]] {
    set want [expr {[dict exists $planned_masters $master] ? [dict get $planned_masters $master] : 0}]
    set have [expr {[dict exists $found_masters $master] ? [dict get $found_masters $master] : 0}]
    if {$have != $want} {
      failed "$have spares are $master, the plan has $want"
    }
    lappend counts "$have [regsub {_ASAP7_75t_.*} $master {}]"
  }
  dict for {unit_name want} $planned_units {
    set have [expr {[dict exists $found_units $unit_name] ? [dict get $found_units $unit_name] : 0}]
    if {$have != $want} {
      failed "unit $unit_name has $have of its $want planned spares"
    }
  }
  set clusters 0
  foreach unit [dict get $plan units] {
    incr clusters [lindex $unit 2]
  }
  if {![llength $problems] && [llength $spares] == [dict size $members]} {
    passed "[llength $spares] spares in $clusters clusters of [dict size $planned_units] units as planned: [join $counts {, }]"
  }
}

# Tie nets, inputs and outputs
if {$planned} {
  set problems {}
  set tied 0
  set unloaded 0
  set clock_pins {}
  foreach unit [dict get $plan units] {
    lassign $unit unit_name prefix count band_count
    for {set index 1} {$index <= $count} {incr index} {
      set cluster [format spare_%s_%02d $unit_name $index]
      set net [$block findNet ${cluster}_low]
      if {$net eq "NULL"} {
        lappend problems "tie net ${cluster}_low is missing"
        continue
      }
      set drivers {}
      set wanted {}
      set tie [$block findInst ${cluster}_tie]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          lappend drivers "[$inst getName] [[$iterm getMTerm] getName]"
        } elseif {[string first ${cluster}_ [$inst getName]] != 0} {
          lappend problems "${cluster}_low reaches [$inst getName] [[$iterm getMTerm] getName], outside its cluster"
        }
      }
      if {$tie ne "NULL"} {
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend wanted "[$tie getName] [[$iterm getMTerm] getName]"
          }
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend problems "${cluster}_low reaches a port"
      }
      if {$wanted eq "" || $drivers ne $wanted} {
        lappend problems "${cluster}_low is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], not by ${cluster}_tie alone"
      }
    }
  }
  set in_use 0
  foreach name [dict keys $used] {
    if {![dict exists $members $name]} {
      lappend problems "$name is listed in use but is no planned spare"
    }
  }
  dict for {name entry} $members {
    lassign $entry master cluster kind
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $kind eq "tie"} continue
    if {[dict exists $used $name]} {
      incr in_use
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        if {[$mterm getSigType] eq "CLOCK"} {
          lappend clock_pins $iterm
        } elseif {$net eq "NULL"} {
          lappend problems "$name input $pin floats, on no net"
        } elseif {[$net getName] ne "${cluster}_low"} {
          lappend problems "$name input $pin is on [$net getName], not on ${cluster}_low"
        } else {
          incr tied
        }
      } elseif {$net eq "NULL"} {
        incr unloaded
      } else {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads} {
          lappend problems "$name output $pin drives $loads pins of [$net getName]"
        } else {
          incr unloaded
        }
      }
    }
  }
  failed_list $problems
  if {![llength $problems]} {
    passed "$tied spare inputs on their clusters' tie nets, each net driven by its tie cell alone; $unloaded outputs unloaded[expr {$in_use ? "; $in_use spares in use by the change" : ""}]"
  }
}

# Clock paths of spare flops
proc clock_levels {net} {
  set levels 0
  while {$levels < 64} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return $levels
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "hangs on net [$net getName], which has no driver and no way to clk"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return "is gated by [$driver getName] ($master) on net [$net getName]"
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "hangs on net [$net getName], driven by [$driver getName] ($master), not by a buffer or inverter"
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return "has [$driver getName] on its clock path, whose input is on no net"
    }
    incr levels
  }
  return "has a clock path of more than 64 levels"
}

# Before the tree is built, spare flops hang on the clock port's net; after
# it, on an ungated leaf
if {$planned} {
  set problems {}
  set levels {}
  set root [[$block findBTerm clk] getNet]
  set tree $::env(FPCHECK_TREE)
  foreach iterm $clock_pins {
    set name [[$iterm getInst] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "spare flop $name has no clock, its [[$iterm getMTerm] getName] is on no net"
    } elseif {!$tree} {
      if {$net ne $root} {
        lappend problems "spare flop $name is clocked from [$net getName], not from the clock port's net [$root getName]"
      }
    } else {
      set result [clock_levels $net]
      if {![string is integer -strict $result]} {
        lappend problems "spare flop $name $result"
      } elseif {$result == 0} {
        lappend problems "spare flop $name is clocked from the root net [$root getName], off the tree"
      } else {
        lappend levels $result
      }
    }
  }
  failed_list $problems
  if {![llength $clock_pins]} {
    failed "no spare flop has a clock pin"
  } elseif {![llength $problems] && $tree} {
    passed "[llength $clock_pins] spare flops on ungated leaves of the clk tree, [tcl::mathfunc::min {*}$levels] to [tcl::mathfunc::max {*}$levels] buffers below clk"
  } elseif {![llength $problems]} {
    passed "[llength $clock_pins] spare flops on the clock port's net, for the tree to take on"
  }
}

# Band clusters and keep-outs
proc pin_middle {pattern} {
  set xs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
}

# The band's low-density room runs from the middle of the push 0 pins to the
# middle of the push 1 pins, as flow/pin_band.tcl made it
if {$planned} {
  set dbu [$block getDbUnitsPerMicron]
  set band_top [expr {[$core yMin] + round([dict get $settings CPS_SOUTH_BAND] * $dbu)}]
  set room [list room [pin_middle push0_*] [$core yMin] [pin_middle push1_*] \
    [expr {[$core yMin] + round([dict get $settings CPS_BAND_ROOM_HEIGHT] * $dbu)}]]
  set problems {}
  set band_clusters 0
  dict for {name entry} $members {
    lassign $entry master cluster kind unit_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set keepout [inside $keepouts [$inst getBBox]]
    if {$keepout ne ""} {
      lappend problems "spare $name lies in the keep-out of $keepout"
    }
    set band_count [lindex [lsearch -inline -index 0 [dict get $plan units] $unit_name] 3]
    if {[scan [string range $cluster end-1 end] %d] > $band_count} continue
    if {$kind eq "tie"} {
      incr band_clusters
    }
    if {[[$inst getBBox] yMax] > $band_top} {
      lappend problems "spare $name of band cluster $cluster lies above the pin band"
    } elseif {[inside [list $room] [$inst getBBox]] ne ""} {
      lappend problems "spare $name of band cluster $cluster lies in the pin band's low-density room"
    }
  }
  failed_list $problems
  if {![llength $problems]} {
    passed "$band_clusters band clusters in the pin band, clear of its room ([format {%.1f to %.1f} [microns [lindex $room 1]] [microns [lindex $room 3]]] um); no spare in a keep-out"
  }
}

# Combinational spares within reach of each flop
proc spares_within {x y} {
  upvar #0 spare_bins bins bin_size size reach_dbu reach
  set span [expr {$reach / $size + 1}]
  set total 0
  set column [expr {$x / $size}]
  set row [expr {$y / $size}]
  for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
    set x0 [expr {$i * $size}]
    set x1 [expr {$x0 + $size}]
    set near_x [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set far_x [expr {max(abs($x - $x0), abs($x - $x1))}]
    for {set j [expr {$row - $span}]} {$j <= $row + $span} {incr j} {
      if {![dict exists $bins $i,$j]} continue
      set y0 [expr {$j * $size}]
      set y1 [expr {$y0 + $size}]
      set near_y [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
      if {hypot($near_x, $near_y) > $reach} continue
      set points [dict get $bins $i,$j]
      if {hypot($far_x, max(abs($y - $y0), abs($y - $y1))) <= $reach} {
        incr total [expr {[llength $points] / 2}]
        continue
      }
      foreach {px py} $points {
        if {hypot($px - $x, $py - $y) <= $reach} {
          incr total
        }
      }
    }
  }
  return $total
}

# Reach is the straight distance between cell centres. At the median flop
# of a unit the plan's need must be in reach, and at the tenth percentile
# the least that it names, one whole fix. Spares are binned 10 um square, so
# that most bins count whole.
if {$planned} {
  set reach [dict get $plan reach]
  set needed [dict get $plan needed]
  set least [dict get $plan least]
  set reach_dbu [expr {round($reach * $dbu)}]
  set bin_size [expr {round(10 * $dbu)}]
  set spare_bins [dict create]
  dict for {name entry} $members {
    lassign $entry master cluster kind
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $kind eq "tie" || [[$inst getMaster] findMTerm CLK] ne "NULL"} continue
    lassign [centre $inst] x y
    dict lappend spare_bins [expr {$x / $bin_size}],[expr {$y / $bin_size}] $x $y
  }
  set unit_flops [dict create]
  foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set prefix [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
    dict lappend unit_flops $prefix [centre $inst]
  }
  foreach unit [dict get $plan units] {
    lassign $unit unit_name prefix count band_count
    if {![dict exists $unit_flops $prefix]} {
      failed "unit $unit_name has no flops under $prefix"
      continue
    }
    set within {}
    foreach point [dict get $unit_flops $prefix] {
      lappend within [spares_within {*}$point]
    }
    set within [lsort -integer $within]
    set fewest [lindex $within 0]
    set tenth [lindex $within [expr {[llength $within] / 10}]]
    set median [lindex $within [expr {[llength $within] / 2}]]
    set text [format "%-8s %2d clusters, %2d in the pin band; %4d to %4d combinational spares (tenth percentile %4d, median %4d) within %s um of its %4d flops, %d and %d needed" \
      $unit_name $count $band_count $fewest [lindex $within end] $tenth $median $reach [llength $within] $least $needed]
    if {$median < $needed || $tenth < $least} {
      failed $text
    } else {
      passed $text
    }
  }
}

# Scan: every scan flop in one of the chains, which run from scan_in[i] to
# scan_out[i] through buffers and inverters, and are of about equal length
proc next_scan_inputs {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [lsearch -exact $seen [$out getNet]] < 0} {
            lappend seen [$out getNet]
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return 0
}

# Spare flops join no chain and are counted apart
set flops 0
set spare_flops 0
foreach inst $cells {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr flops
  }
}
set plain 0
foreach inst $cells {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  failed "$plain flops have no scan input"
}
set lengths {}
set chained 0
set chain 0
set chained_spares {}
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set broken ""
  while {1} {
    set next [next_scan_inputs $net]
    foreach flop $next {
      if {[string match spare_* [$flop getName]]} {
        lappend chained_spares "chain $chain reaches the scan input of spare flop [$flop getName]"
      }
    }
    if {[llength $next] != 1} {
      if {![reaches_port $net "scan_out\[$chain\]"]} {
        set broken "after $length flops it reaches [llength $next] scan inputs and not scan_out\[$chain\]"
      }
      break
    }
    incr length
    if {$length > $flops} {
      set broken "it loops"
      break
    }
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  if {$broken ne ""} {
    failed "chain $chain is broken: $broken"
  }
  lappend lengths $length
  incr chained $length
  incr chain
}
set chains [dict get $settings CPS_SCAN_CHAINS]
if {$chain != $chains} {
  failed "$chain chains, not $chains"
} elseif {$chained != $flops} {
  failed "the chains hold $chained of $flops scan flops"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.02 * $flops / $chains + 1} {
  failed "chain lengths run from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
} else {
  passed "$chain chains hold all $flops scan flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] each"
}
failed_list $chained_spares
if {$spare_flops && ![llength $chained_spares]} {
  passed "no chain reaches any of the $spare_flops spare flops"
}

# Layers: signals up to M7 and supply straps on M8 and M9, whose M9 are the block's pins
set signal_top [dict get $settings MAX_ROUTING_LAYER]
set tech [ord::get_db_tech]
if {[[$tech findLayer $signal_top] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
  failed "signals may route up to $signal_top"
} else {
  passed "signals route on [dict get $settings MIN_ROUTING_LAYER] to $signal_top"
}
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend layers [[$wire getTechLayer] getName]
      }
    }
  }
  set pins {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [[$box getTechLayer] getName]
    }
  }
  if {"M8" ni $layers || "M9" ni $layers} {
    failed "$net has no straps on M8 and M9"
  } elseif {[lsort -unique $pins] ne "M9"} {
    failed "$net has pins on [lsort -unique $pins], not on M9 alone"
  } else {
    passed "$net straps on [join [lsort -unique $layers] { }], pins on M9"
  }
}

if {$failures} {
  puts "fpcheck: FAIL, $failures failures"
  exit 1
}
puts "fpcheck: PASS"
