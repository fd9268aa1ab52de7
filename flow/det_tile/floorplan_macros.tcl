# SRAM COLUMN
# The four banks stand upright at the west end, one behind another from the
# west edge of the core. MY turns the pin edge (the LEF's left edge) to face
# the spine in the east. Bank 0 is outermost.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != 4} {
  utl::error FLW 911 "Expected 4 SRAM banks, found [llength $banks]"
}

# Positions are on a 0.432 um grid in x and a 2.16 um grid in y from the die
# origin. 2.16 um is the least common multiple of the row and the M4 pitch,
# so the pins sit on tracks.
set channel 6.0
set x_grid 0.432
set y_grid 2.16
set master [[lindex $banks 0 1] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set pitch [expr {ceil(($macro_width + $channel) / $x_grid) * $x_grid}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set y [expr {round(($core_y + ($core_height - $macro_height) / 2) / $y_grid) * $y_grid}]

set x $core_x
foreach bank $banks {
  lassign $bank name inst
  place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
  puts [format "SRAM %s at (%.3f, %.3f) MY" $name $x $y]
  set x [expr {$x + $pitch}]
}

# CHANNELS
# Soft blockages keep global placement out of the channels between the banks,
# which carry the outer banks' nets down to their pins. Buffers from timing
# repair may still land there.
set channel_width [expr {$pitch - $macro_width}]
for {set i 0} {$i < 3} {incr i} {
  set left [expr {$core_x + $i * $pitch + $macro_width}]
  create_blockage -region [list $left $y [expr {$left + $channel_width}] [expr {$y + $macro_height}]] -soft
}
puts [format "SRAM channels: %.3f um, column %.3f um wide" $channel_width [expr {3 * $pitch + $macro_width}]]
