# DEF and netlist of a stage

file mkdir $::env(CPS_EXPORT_DIR)
read_db $::env(RESULTS_DIR)/$::env(CPS_EXPORT_STAGE).odb
write_def $::env(CPS_EXPORT_DIR)/$::env(CPS_EXPORT_STAGE).def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(CPS_EXPORT_DIR)/$::env(CPS_EXPORT_STAGE).v
puts "export: $::env(CPS_EXPORT_STAGE).def and .v in $::env(CPS_EXPORT_DIR)"
