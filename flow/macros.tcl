# Macro placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)

# Macros by master, in name order, so that port 0's come first
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Size in microns
proc size_of {master} {
  set lef [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$lef getWidth]) / $dbu}] [expr {double([$lef getHeight]) / $dbu}]]
}

# Every macro has its pins on the left edge, so MY turns them to face east and
# R0 west. A hard blockage over the macro and its halo keeps global placement
# out of the keep-out, where detailed placement finds no rows.
proc put {name x y orientation} {
  set block [ord::get_db_block]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  puts "macro: $name at [format {%.3f %.3f} [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] $orientation"
}

# Staging: per port a 2 x 2 block of data macros, the columns facing a shared
# channel that carries write data up and read data down, above the pin band
set data [macros_of fakeram7_64x256]
lassign [size_of fakeram7_64x256] data_width data_height
set band $::env(CPS_SOUTH_BAND)
set channel $::env(CPS_STAGING_CHANNEL)
set block_width [expr {2 * $data_width + $channel}]
set block_bottom [expr {$core_bottom + $band}]

# The upper macro of a column stands a little above the lower one: its lowest
# pin (rd_out[0]) is 48 nm over its edge, and abutted, no wire reaches it
# clear of the lower macro's M4 obstruction
set stack_gap $::env(CPS_STACK_GAP)
set upper_bottom [expr {$block_bottom + $data_height + $stack_gap}]
set block_top [expr {$upper_bottom + $data_height}]
if {[llength $data] != 8} {
  utl::error FLW 910 "expected 8 data macros, found [llength $data]"
}
foreach port {0 1} {
  set left [expr {$port == 0 ? $core_left : $core_right - $block_width}]
  lassign [lrange $data [expr {4 * $port}] [expr {4 * $port + 3}]] west_low west_high east_low east_high
  put $west_low $left $block_bottom MY
  put $west_high $left $upper_bottom MY
  put $east_low [expr {$left + $data_width + $channel}] $block_bottom R0
  put $east_high [expr {$left + $data_width + $channel}] $upper_bottom R0
}

# Check bits at the north end of each channel, pins towards the centre
set check [macros_of fakeram7_128x64]
lassign [size_of fakeram7_128x64] check_width check_height
set check_bottom [expr {$block_top + 2 * $halo}]
if {$check_bottom + $check_height > $core_top} {
  utl::error FLW 911 "the core is too low for the staging blocks and their check-bit macros"
}
put [lindex $check 0] [expr {$core_left + $data_width + ($channel - $check_width) / 2}] $check_bottom MY
put [lindex $check 1] [expr {$core_right - $data_width - ($channel + $check_width) / 2}] $check_bottom R0

# Context copies beside the stagings, pins towards the centre; the gap is all halo
set context [macros_of fakeram_256x64]
lassign [size_of fakeram_256x64] context_width context_height
set context_west [expr {$core_left + $block_width + 2 * $halo}]
set context_east [expr {$core_right - $block_width - 2 * $halo - $context_width}]
if {$context_east - $context_west < $context_width} {
  utl::error FLW 912 "the core is too narrow for the stagings and context copies"
}
put [lindex $context 0] $context_west $block_bottom MY
put [lindex $context 1] $context_east $block_bottom R0

# Credit banks at the centre in mirrored pairs, each pair facing a channel
# for the merge logic, pairs stacked upwards from the pin band
set bank_master $::env(CPS_BANK_MACRO)
set banks [macros_of $bank_master]
lassign [size_of $bank_master] bank_width bank_height
set bank_channel $::env(CPS_BANK_CHANNEL)
set centre [expr {($core_left + $core_right) / 2}]
set pair_left [expr {$centre - $bank_width - $bank_channel / 2}]
set y $block_bottom
foreach {west east} $banks {
  put $west $pair_left $y MY
  put $east [expr {$centre + $bank_channel / 2}] $y R0
  set y [expr {$y + $bank_height + 2 * $halo}]
}
