# FIXED OUTLINE
# The outline of the frozen RTL, taken once from its synthesized area at 53%
# starting utilization and 1.3:1 (cells 11,009.6 um2, macros 5,617.9 um2).
# It is fixed here so that a later netlist cannot move the partition's pins at
# the top. The width is a multiple of 0.432 um and the height of the 0.27 um
# row, so that mirrored copies land on the same grid.
set ::env(DIE_AREA) "0 0 203.904 157.410"
set ::env(CORE_AREA) "0.864 1.080 203.040 156.330"

# UTILIZATION OF THIS NETLIST
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "Outline: core 202.176 x 155.250 um, %.1f um2 of cells and macros (%.1f%%)" \
  $area [expr {100.0 * $area / (202.176 * 155.250)}]]
puts "Outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
