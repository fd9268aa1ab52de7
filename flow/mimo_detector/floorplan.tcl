source flow/mimo_detector/setup.tcl

# ROWS
# Rows stay only where the top's cells go: the leg and the spine. The notch and the plain channels get
# none, so neither taps nor repair buffers can land there.
set rows {}
foreach row [$::block getRows] {
  lappend rows [list [$row getSite] [lindex [$row getOrigin] 1] [$row getOrient]]
}
foreach row [$::block getRows] {
  odb::dbRow_destroy $row
}

set count 0
foreach row $rows {
  lassign $row site y orient
  if {$y < [um_to_dbu $::band_bottom]} {
    set left $::margin_x
    set right $::leg_right
  } else {
    set left $::spine_left
    set right $::spine_right
  }
  set sites [expr {([um_to_dbu $right] - [um_to_dbu $left]) / [$site getWidth]}]
  odb::dbRow_create $::block ROW_$count $site [um_to_dbu $left] $y $orient HORIZONTAL $sites [$site getWidth]
  incr count
}
puts [format "Rows: %d, leg %.3f um and spine %.3f um wide" $count \
  [expr {$::leg_right - $::margin_x}] $::spine_width]

# NOTCH
# The LDPC decoder's area is closed to every routing layer here. Its placement blockage, like the plain
# channels', follows global placement (place.tcl), and until then the missing rows keep cells out.
lassign $::notch x1 y1 x2 y2
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [string match M* [$layer getName]]} {
    odb::dbObstruction_create $::block $layer [um_to_dbu $x1] [um_to_dbu $y1] [um_to_dbu $x2] [um_to_dbu $y2]
  }
}

# SCAN FLOPS
source flow/mimo_detector/scan_swap.tcl
