# DEF and netlist of a stage

file mkdir $::env(CPS_EXPORT_DIR)
read_db $::env(RESULTS_DIR)/$::env(CPS_EXPORT_STAGE).odb

# Drop the soft blockages that steer global placement: a DEF can't hold a
# placement blockage that is both soft and partial, and the checks that read
# the DEF need none of them
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
write_def $::env(CPS_EXPORT_DIR)/$::env(CPS_EXPORT_STAGE).def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(CPS_EXPORT_DIR)/$::env(CPS_EXPORT_STAGE).v
puts "export: $::env(CPS_EXPORT_STAGE).def and .v in $::env(CPS_EXPORT_DIR)"
