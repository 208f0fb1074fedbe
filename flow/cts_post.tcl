# SRAM clocks, port budgets and repair after the tree

set block [ord::get_db_block]

# Find the leaf nets of the register tree: reached from clk through buffers
# alone, upright, and clocking registers. Nets behind clock gates are left out.
# Each leaf keeps the net one level up, which drives its buffer.
set leaves {}
set queue [list [list [[$block findBTerm clk] getNet] 0 "" 1]]
set seen {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted parent parent_inverted
  set queue [lrange $queue 1 end]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      foreach out [$inst getITerms] {
        set next [$out getNet]
        if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue [list $next [expr {$inverted ^ [string match INV* $master]}] $net $inverted]
        }
      }
    } elseif {[string match SDF* $master]} {
      lappend registers $inst
    }
  }
  if {!$inverted && [llength $registers]} {
    set x 0
    set y 0
    foreach inst $registers {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set upper [expr {$parent ne "" && !$parent_inverted ? $parent : $net}]
    lappend leaves [list [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}] $upper]
  }
}
if {![llength $leaves]} {
  utl::error FLW 931 "the clock tree has no upright leaf net with registers"
}

# Give each SRAM a clock buffer of its own beside its pins, fed one level above
# the nearest leaf, so that it is clocked with the registers round it. Hung on
# a leaf net, the macro pin and its wire slowed that leaf's edge, and the SRAM
# was clocked about 50 ps after its write data registers at the fast corner.
# Hung one level up, the banks' eight pins slowed a whole branch by 60 ps.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(CPS_MACRO_KEEPOUT) * $dbu)}]
set macro_pins {}
foreach pin $::cps_macro_clock_pins {
  lassign $pin name mterm
  dict lappend macro_pins $name $mterm
}
set count 0
dict for {name mterms} $macro_pins {
  set inst [$block findInst $name]
  set box [[$inst findITerm [lindex $mterms 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # Place the buffer outside the keep-out, on the side the pins face
  set macro_box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[$macro_box xMax] + $halo + $dbu / 2}]
  } else {
    set x [expr {[$macro_box xMin] - $halo - $dbu}]
  }
  set buffer_name clkbuf_macro_$count
  incr count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $buffer_name]
  $buffer setLocation $x [expr {$pin_y - $pin_y % round(0.27 * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${buffer_name}_net]
  $output setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $best
    } else {
      $iterm connect $output
    }
  }
  foreach mterm $mterms {
    [$inst findITerm $mterm] connect $output
  }
  puts "cts: $name ([join $mterms {, }]) on $buffer_name from [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um from the leaf's registers"
}

# Restitch the scan chains in leaf order, ahead of hold repair
source [file join [file dirname [info script]] scan_restitch.tcl]

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(CPS_FLOW_SDC)
set_propagated_clock [all_clocks]

# Drop scan_en's setup at speed: functional mode holds it at 0 and shift runs
# at 100 MHz. Its hold stays timed, for the shift paths.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
puts "cts: mean clock arrival [format %.1f [mean_clock_arrival clk slow]] ps at the slow corner"

# Report the scan enable's worst slew against the library's limit, and its
# latest arrival against the 10 ns shift period, at the slow corner. Its
# setup is cut, so the early arrival is the one reported.
set worst_slew 0
set worst_arrival 0
set leaf_nets {}
set unknown 0
foreach pin [get_pins -hierarchical */SE] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew]} {
    set worst_slew [expr {max($worst_slew, $slew)}]
  } else {
    incr unknown
  }
  dict set leaf_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net pin} $leaf_nets {
  with_output_to_variable text [list report_arrival -scene slow $pin]
  if {[regexp {\(clk \^\) r (-?[\d.]+):} $text -> arrival]} {
    set worst_arrival [expr {max($worst_arrival, $arrival)}]
  } else {
    incr unknown
  }
}
puts "cts: scan_en at [llength [get_pins -hierarchical */SE]] pins on [dict size $leaf_nets] nets, worst slew [format %.1f $worst_slew] ps (limit 320, $unknown pins or nets without a figure), latest arrival [format %.1f $worst_arrival] ps"

# Free the hold buffers, which the platform's bar on *xp* cells covers; each
# stands for two or three of the smallest buffer on the scan shift paths
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Repair setup, then hold at the fast corner, and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: [format {setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps} [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]"
