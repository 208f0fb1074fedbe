# Room for routes taken off after global placement

# Remove the soft blockages of the pin band and the staging channels. They
# steer global placement alone, and a DEF can't hold a placement blockage
# that is both soft and partial, so sign-off could not read the layout.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "band: $removed soft blockages removed"
