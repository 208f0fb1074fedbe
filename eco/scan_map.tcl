# Scan chains of the frozen layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CPS_ECO_START).odb $::env(CPS_ECO_START).sdc
set block [ord::get_db_block]

# Centre of the credit bank macros, where the late change's flops go
set bank_x 0
set bank_y 0
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_engine.banks* [$inst getName]]} {
    set box [$inst getBBox]
    incr bank_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr bank_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr banks
  }
}
if {$banks == 0} {
  utl::error FLW 960 "scan map: no credit bank macro found"
}
set bank_x [expr {$bank_x / $banks}]
set bank_y [expr {$bank_y / $banks}]

# Follow each chain from its input pin through buffers and inverters, which
# repair puts in pairs, from each flop's QN to the next flop's SI
file mkdir [file dirname $::env(CPS_SCAN_MAP)]
set out [open $::env(CPS_SCAN_MAP) w]
set chain 0
set total 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set flops {}
  while {1} {
    set next ""
    set front [list $net]
    set seen [dict create]
    while {[llength $front] && $next eq ""} {
      set current [lindex $front 0]
      set front [lrange $front 1 end]
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|HB|INV)} $master] && ![dict exists $seen [$inst getName]]} {
          dict set seen [$inst getName] 1
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend front [$output getNet]
            }
          }
        }
      }
    }
    if {$next eq ""} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }

  # The flop of the chain nearest to the banks
  set anchor ""
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $bank_x) + abs($y - $bank_y)}]
    if {$anchor eq "" || $distance < $best} {
      set anchor [$flop getName]
      set best $distance
    }
  }
  puts $out "chain $chain anchor $anchor"
  foreach flop $flops {
    puts $out [$flop getName]
  }
  puts "scan map: chain $chain of [llength $flops] flops, nearest to the banks [format %.1f [expr {double($best) / [$block getDbUnitsPerMicron]}]] um"
  incr total [llength $flops]
  incr chain
}
close $out
puts "scan map: $chain chains, $total flops"
