# Clock tree set-up and the scan enable tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the SRAMs off the clock. The tree builder would give them a tree of
# their own, clocked well before the registers; they are hung on the register
# tree after it is built (flow/cts_post.tcl).
set clock_net [[$block findBTerm clk] getNet]
set ::cps_macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend ::cps_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
puts "cts: [llength $::cps_macro_clock_pins] macro clock pins taken off the clock"

# Gather the loads of scan_en behind the repair buffers and inverters (clock
# inverters among them, which repair may pick at placement), with
# their sense: an inverted load gets an inverter at its leaf of the new tree
set enable_net [[$block findBTerm scan_en] getNet]
set queue [list [list $enable_net 0]]
set sinks {}
set inverted_sinks {}
set old_buffers {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend old_buffers $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
        }
      }
    } elseif {$inverted} {
      lappend inverted_sinks $iterm
    } else {
      lappend sinks $iterm
    }
  }
}

# Put every load back on the port net and remove the old buffers
foreach iterm [concat $sinks $inverted_sinks] {
  $iterm disconnect
  $iterm connect $enable_net
}
foreach inst $old_buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && $net ne $enable_net && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
puts "cts: scan_en has [llength $sinks] loads and [llength $inverted_sinks] inverted ones, [llength $old_buffers] repair cells removed"

# Split a list of {x y item} into groups of at most size, by halving the longer side
proc split_groups {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_groups [lrange $sorted $half end] $size]]
}

# Place a buffer at the centre of a group, on the input net, driving a new net
proc add_buffer {master name input group} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach point $group {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input
    } else {
      $iterm connect $output
    }
  }
  return [list $x $y $inst $output]
}

# Leaves: clusters of enable pins, each driven by a small buffer, or an
# inverter for the inverted loads
proc points_of {iterms} {
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  return $points
}

# A leaf of 64 enable pins (1.05 fF each) and its wire load a BUFx4f to about
# half of its 184 fF limit at the slow corner, with a slew far inside the
# library's 320 ps. The enable changes only between shifts at 100 MHz, so
# the tree's delay is free; leaves of 24 pins gave 1,171 cells.
set leaf_size 64
set level 0
set drivers {}
foreach {iterms master} [list $sinks BUFx4f_ASAP7_75t_L $inverted_sinks INVx4_ASAP7_75t_L] {
  if {![llength $iterms]} continue
  foreach group [split_groups [points_of $iterms] $leaf_size] {
    set driver [add_buffer $master scan_en_tree_${level}_[llength $drivers] $enable_net $group]
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect [lindex $driver 3]
    }
    lappend drivers $driver
  }
}
puts "cts: scan_en level $level, [llength $drivers] cells of up to $leaf_size pins"

# Upper levels: groups of buffers under a larger one, up to a root at the port
set branch_size 16
while {[llength $drivers] > 1} {
  incr level
  set upper {}
  foreach group [split_groups $drivers $branch_size] {
    set driver [add_buffer BUFx12f_ASAP7_75t_L scan_en_tree_${level}_[llength $upper] $enable_net $group]
    foreach point $group {
      set inst [lindex $point 2]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $enable_net} {
          $iterm disconnect
          $iterm connect [lindex $driver 3]
        }
      }
    }
    lappend upper $driver
  }
  set drivers $upper
  puts "cts: scan_en level $level, [llength $drivers] buffers"
}

# Keep the planned tree out of later rebuffering
set tree_nets 0
foreach net [$block getNets] {
  if {[string match scan_en_tree_* [$net getName]]} {
    $net setDoNotTouch 1
    incr tree_nets
  }
}
puts "cts: scan_en tree of [expr {$level + 1}] levels, $tree_nets nets kept"
