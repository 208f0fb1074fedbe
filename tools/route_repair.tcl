# Timing repair on the routed wires, a hook of the detailed route stage

# Repair hold, and setup where that costs it, on extracted parasitics, and
# route the changes. On global-route estimates hold had been met, but after
# extraction the SRAM data inputs and the return pins missed it by up to 36 ps.
repair_routed_timing -hold_margin $::env(CPS_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
puts "route: [format {setup WNS %.1f ps, hold WNS %.1f ps} [sta::worst_slack -max] [sta::worst_slack -min]] after repair on the routed wires"
