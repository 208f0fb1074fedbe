# Port register arrivals against the mean clock arrival

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CPS_SKEW_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Parasitics as far as the stage has wires
if {[string match 4_* $stage] || [string match 3_* $stage]} {
  estimate_parasitics -placement
} elseif {$stage eq "5_1_grt"} {
  global_route
  estimate_parasitics -global_routing
} else {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

set clock [get_clocks clk]
set period [get_property $clock period]
set limit [expr {$::env(CPS_SKEW_LIMIT_PCT) / 100.0 * $period}]
set corners [lmap scene [sta::scenes] {$scene name}]
puts "skew: stage $stage, corners $corners, limit [format %.1f $limit] ps ($::env(CPS_SKEW_LIMIT_PCT)% of $period ps)"

# Read the rising clock arrival at a register clock pin, midway between early and late
proc latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Mean over every register of the tree; macros and clock gates are no sinks
set registers {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
  lappend registers $pin
}
set means {}
foreach corner $corners {
  set sum 0.0
  set count 0
  set low ""
  set high ""
  foreach pin $registers {
    set time [latency $pin $corner]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
    if {$low eq "" || $time < $low} {set low $time}
    if {$high eq "" || $time > $high} {set high $time}
  }
  if {$count == 0} {
    puts "skew: FAIL no register clock arrival at corner $corner"
    exit 1
  }
  dict set means $corner [expr {$sum / $count}]
  puts [format "skew: %-5s %6d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $corner $count $low $high [dict get $means $corner] [expr {$high - $low}]]
}

# Register clock pins that a port's paths start or end at
proc port_registers {ports} {
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  set clock_pins {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_sequential] || [get_property $cell is_macro]} continue
      lappend clock_pins {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} continue
      lappend clock_pins $pin
    }
  }
  return [lsort -unique $clock_pins]
}

# Each interface against the mean, at every corner. scan_en reaches every
# register, so the north edge is judged by its reset and scan data pins.
set interfaces {
  "ingress 0"  {ing0_*}
  "ingress 1"  {ing1_*}
  "push 0"     {push0_*}
  "push 1"     {push1_*}
  "responses"  {rsp*}
  "returns"    {crd*}
  "north"      {rst_n scan_in* scan_out*}
}
set report [open $::env(REPORTS_DIR)/port_skew_$stage.rpt w]
puts $report [format "%-10s %-5s %6s %9s %9s %9s %9s" interface corner flops earliest latest mean worst]
set failures 0
foreach {name patterns} $interfaces {
  set pins [port_registers [get_ports $patterns]]
  if {![llength $pins]} {
    incr failures
    puts "skew: FAIL $name: no port register found"
    continue
  }
  foreach corner $corners {
    set mean [dict get $means $corner]
    set times {}
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      set time [latency $pin $corner]
      if {$time eq ""} continue
      lappend times $time
      if {abs($time - $mean) > abs($worst)} {
        set worst [expr {$time - $mean}]
        set worst_pin [get_full_name $pin]
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-10s %-5s %6d %9.1f %9.1f %9.1f %+9.1f" $name $corner [llength $times] $low $high $average $worst]
    puts $report $line
    if {abs($worst) > $limit} {
      incr failures
      puts "skew: FAIL $line, $worst_pin"
    } else {
      puts "skew: ok   $line"
    }
  }
}
close $report

if {$failures} {
  puts "skew: FAIL, $failures interface corners beyond [format %.1f $limit] ps of the mean"
  exit 1
}
puts "skew: PASS, every port register within [format %.1f $limit] ps of the mean"
