# OUTLINE FROM THE SYNTHESIZED AREA
# The width is a multiple of 0.432 um and the height a multiple of the 0.27 um
# row, so that mirrored copies of the tile land on the same grid at the top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(DET_TILE_UTILIZATION) / 100.0}]
set aspect $::env(DET_TILE_ASPECT)
set core_target [expr {($cell_area + $macro_area) / $utilization}]

set x_grid 0.432
set y_grid 0.27
set margin_x [expr {2 * $x_grid}]
set margin_y [expr {4 * $y_grid}]
set core_width [expr {ceil(sqrt($core_target * $aspect) / $x_grid) * $x_grid}]
set core_height [expr {ceil($core_target / $core_width / $y_grid) * $y_grid}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f%%, %.2f:1)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}]]
puts "Outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
