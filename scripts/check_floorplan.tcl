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
set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [dict get $settings CPS_UTILIZATION]
if {abs($start - $target) > 0.5} {
  failed "synthesized cells and macros fill [format %.1f $start]% of the core, not $target%"
} else {
  passed "synthesized cells and macros fill [format %.1f $start]% of the core"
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

set flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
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
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set broken ""
  while {1} {
    set next [next_scan_inputs $net]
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
