# Spare cell without its dont_touch

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set name $::env(CPS_FAULT_SPARE)
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  puts "spare fault: FAIL no $name in the database"
  exit 1
}
if {![$inst isDoNotTouch]} {
  puts "spare fault: FAIL $name is not dont_touch to begin with"
  exit 1
}
$inst setDoNotTouch 0

# Write beside the database and rename, so that a file shared with another
# build is left alone
set database $::env(RESULTS_DIR)/6_final.odb
write_db $database.fault
file rename -force $database.fault $database
puts "spare fault: planted, $name is no longer dont_touch in $database"
