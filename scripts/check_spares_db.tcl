# Spare cells in the final database

set failures 0

proc failed {text} {
  upvar #0 failures failures
  incr failures
  puts "fpcheck: FAIL $text"
}

proc passed {text} {
  puts "fpcheck: ok   $text"
}

proc failed_list {problems} {
  foreach problem [lrange $problems 0 4] {
    failed $problem
  }
  if {[llength $problems] > 5} {
    failed "[expr {[llength $problems] - 5}] more like these"
  }
}

# A DEF holds no dont_touch, so this part reads the router's database
set database $::env(FPCHECK_ODB)
puts "fpcheck: $database"
if {![file exists $database]} {
  puts "fpcheck: FAIL no database $database"
  puts "fpcheck: database FAIL, 1 failures"
  exit 1
}
read_db $database
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
set plan_file [expr {[info exists ::env(CPS_SPARE_PLAN)] ? $::env(CPS_SPARE_PLAN) : ""}]
set planned 0
if {$plan_file eq ""} {
  if {[llength $spares]} {
    failed "no spares are planned, but the database holds [llength $spares] cells named spare_*"
  } else {
    passed "no spares planned, and none in the database"
  }
} else {
  source scripts/spare_plan.tcl
  if {[catch {read_spare_plan $plan_file} plan]} {
    failed "the spare plan can't be read: $plan"
  } else {
    set planned 1
  }
}

# Combinational spares, tie cells and tie nets dont_touch, so that repair
# can neither size nor remove them; spare flops left to the tree builder
if {$planned} {
  set members [dict get $plan members]
  set problems {}
  set kept 0
  set free_flops 0
  dict for {name entry} $members {
    lassign $entry master cluster kind
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "spare $name ($master) is not in the database"
      continue
    }
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
      if {[$inst isDoNotTouch]} {
        lappend problems "spare flop $name is dont_touch, which keeps it off the clock tree"
      } else {
        incr free_flops
      }
    } elseif {![$inst isDoNotTouch]} {
      lappend problems "spare $name ($master) is not dont_touch"
    } else {
      incr kept
    }
  }
  foreach inst $spares {
    if {![dict exists $members [$inst getName]]} {
      lappend problems "[$inst getName] ([[$inst getMaster] getName]) is not in the spare plan"
    }
  }
  set nets 0
  foreach unit [dict get $plan units] {
    lassign $unit unit_name prefix count
    for {set index 1} {$index <= $count} {incr index} {
      set name [format spare_%s_%02d_low $unit_name $index]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        lappend problems "tie net $name is not in the database"
      } elseif {![$net isDoNotTouch]} {
        lappend problems "tie net $name is not dont_touch"
      } else {
        incr nets
      }
    }
  }
  failed_list $problems
  if {![llength $problems]} {
    passed "$kept combinational spares and tie cells and $nets tie nets dont_touch, $free_flops spare flops free"
  }
}

if {$failures} {
  puts "fpcheck: database FAIL, $failures failures"
  exit 1
}
puts "fpcheck: database PASS"
