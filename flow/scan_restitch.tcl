# Scan chains in clock-tree leaf order

set block [ord::get_db_block]

# Group the scan flops by the clock net at their CLK pins. Consecutive flops
# on one leaf are clocked together, so their short QN to SI paths need no hold
# delay; stitched by location before the tree existed, about two links in three
# crossed leaves and took a hold buffer each. Spare flops join no chain.
set leaves [dict create]
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend leaves [$clock getName] [list $inst $x $y]
  incr flops
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || $flops < $chains} {
  utl::error FLW 940 "$flops scan flops for $chains chains"
}

# Order the leaves west to east by the mean place of their flops
set centres {}
dict for {net members} $leaves {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set count [llength $members]
  lappend centres [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}] [lsort -integer -index 2 $members]]
}
set centres [lsort -integer -index 1 $centres]

# Take off every scan input and the buffers that served only scan paths
set removed 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    [$inst findITerm SI] disconnect
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || $output eq "" || [$output getSigType] ne "SIGNAL"} continue
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $output
    odb::dbInst_destroy $inst
    incr removed
    set changed 1
  }
}

# Cut the leaf sequence into chains of equal flop count. Within a chain the
# western half of its leaves is visited north to south and the eastern half
# south to north, so that the chain starts and ends near its north pins.
set sequence {}
foreach centre $centres {
  foreach member [lindex $centre 3] {
    lappend sequence [list [lindex $centre 0] [lindex $centre 1] [lindex $centre 2] {*}$member]
  }
}
set crossings 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $flops / $chains}]
  set last [expr {($chain + 1) * $flops / $chains - 1}]
  set groups [dict create]
  foreach entry [lrange $sequence $first $last] {
    lassign $entry net x y inst
    dict lappend groups $net $entry
  }
  set parts [lsort -integer -index 1 [lmap net [dict keys $groups] {
    set entry [lindex [dict get $groups $net] 0]
    list $net [lindex $entry 1] [lindex $entry 2]
  }]]
  set middle [expr {[llength $parts] / 2}]
  set order {}
  foreach part [lsort -integer -decreasing -index 2 [lrange $parts 0 [expr {$middle - 1}]]] {
    lappend order {*}[lsort -integer -decreasing -index 5 [dict get $groups [lindex $part 0]]]
  }
  foreach part [lsort -integer -increasing -index 2 [lrange $parts $middle end]] {
    lappend order {*}[lsort -integer -increasing -index 5 [dict get $groups [lindex $part 0]]]
  }

  # Stitch from the scan input pin
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_leaf ""
  foreach entry $order {
    lassign $entry net x y inst
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous_leaf ne "" && $net ne $previous_leaf} {
      incr crossings
    }
    set previous_leaf $net
  }

  # Join the scan output pin to the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  lappend lengths [llength $order]
}
puts "scan: restitched $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops over [dict size $leaves] clock nets, $crossings links cross to another net, $removed scan path buffers removed"
