# Hand-off views of the final layout

set corner $::env(CPS_HANDOFF_CORNER)
set out $::env(CPS_HANDOFF_DIR)
file mkdir $out

# Load one corner alone: with both loaded, the fast model took the slow
# corner's clock-to-output, which hides hold misses at the chip level
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Constrain behind the built tree. For the timing model the inputs' driving
# cell is left out, since the model would count it into every arc and the
# chip's own driver takes its place.
set ::clock_tree_built 1
if {$::env(CPS_HANDOFF_VIEWS) eq "model"} {
  rename set_driving_cell cps_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(CPS_MODE_SDC)
  rename set_driving_cell {}
  rename cps_set_driving_cell set_driving_cell
} else {
  read_sdc $::env(CPS_MODE_SDC)
}
set_propagated_clock [all_clocks]

# A mode's constraints alone need no parasitics
if {$::env(CPS_HANDOFF_VIEWS) eq "sdc"} {
  write_sdc -no_timestamp $out/cps_top_$::env(CPS_MODE).sdc
  puts "handoff: constraints cps_top_$::env(CPS_MODE).sdc in $out"
  return
}

# Extract the routed wires
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Write the views
if {$::env(CPS_HANDOFF_VIEWS) eq "model"} {
  write_timing_model -library_name cps_top_$corner $out/cps_top_$corner.lib
  puts "handoff: model $out/cps_top_$corner.lib"
} else {
  write_spef $out/cps_top.spef
  write_sdc -no_timestamp $out/cps_top_$::env(CPS_MODE).sdc
  write_verilog -remove_cells $::env(TAP_CELL_NAME) $out/cps_top.v
  write_abstract_lef -bloat_occupied_layers $out/cps_top.lef
  puts "handoff: views cps_top.spef cps_top_$::env(CPS_MODE).sdc cps_top.v cps_top.lef in $out"
}
