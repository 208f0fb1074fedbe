# Hold buffers traced to their paths

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Functional mode behind the built tree, on extracted wires
set ::clock_tree_built 1
read_sdc $::env(CPS_FUNC_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "hold_trace: [format {setup WNS %.1f ps, hold WNS %.1f ps} [sta::worst_slack -max] [sta::worst_slack -min]]"

# Buffers of one endpoint class, from the netlist's buffer classes
set wanted $::env(CPS_HOLD_TRACE_CLASS)
set buffers {}
set names [open $::env(CPS_HOLD_TRACE_BUFFERS)]
while {[gets $names line] >= 0} {
  lassign [split $line \t] name class
  if {$class eq $wanted} {
    lappend buffers $name
  }
}
close $names
if {![llength $buffers]} {
  utl::error FLW 950 "no buffers of class '$wanted' in $::env(CPS_HOLD_TRACE_BUFFERS)"
}
puts "hold_trace: [llength $buffers] buffers of class '$wanted'"

# Delay of the hold buffers on a path, the wire into each included
proc hold_buffer_delay {path} {
  set delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [string match hold* [lindex [split $pin /] 0]]} {
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  return $delay
}

# Trace each buffer. The worst hold path through it at the fast corner gives
# the launch and the endpoint, and the setup path at the slow corner is taken
# from the same launch through the same buffer to the same endpoint.
set out [open $::env(CPS_HOLD_TRACE_DIR)/hold_paths.json w]
set traced 0
set untraced {}
foreach name $buffers {
  set input [get_pins $name/A]
  set hold [find_timing_paths -path_delay min -through $input]
  if {![llength $hold]} {
    lappend untraced $name
    continue
  }
  set start [get_property [lindex $hold 0] startpoint]
  set end [get_property [lindex $hold 0] endpoint]
  set launch [get_ports -quiet [get_full_name $start]]
  if {![llength $launch]} {
    set launch [get_cells -of_objects $start]
  }
  with_output_to_variable hold_text [list report_checks -path_delay min -through $input -to $end -format json]
  with_output_to_variable setup_text [list report_checks -path_delay max -scenes slow -from $launch -through $input -to $end -format json]

  # Worst setup of any path through the buffer, which a shorter period tightens too
  set worst [find_timing_paths -path_delay max -scenes slow -through $input]
  set worst_setup none
  if {[llength $worst]} {
    set path [lindex $worst 0]
    set worst_start [get_full_name [get_property $path startpoint]]
    set worst_end [get_full_name [get_property $path endpoint]]
    set worst_setup "[get_property $path slack] $worst_start $worst_end [hold_buffer_delay $path]"
  }
  puts $out "#buffer $name [get_full_name $launch] [get_full_name $end]"
  puts $out "#hold"
  puts $out $hold_text
  puts $out "#setup"
  puts $out $setup_text
  puts $out "#worst_setup $worst_setup"
  incr traced
  if {$traced % 500 == 0} {
    puts "hold_trace: $traced buffers traced"
  }
}
close $out
puts "hold_trace: traced $traced of [llength $buffers] buffers, [llength $untraced] without a hold path ([lrange $untraced 0 9]), paths in $::env(CPS_HOLD_TRACE_DIR)/hold_paths.json"
