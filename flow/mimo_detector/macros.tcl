source flow/mimo_detector/setup.tcl

# PARTITION CONTEXTS
# The four copies of det_tile are found by master and placed by name in their contexts. place_macro
# keeps the pins on the routing grid, which holds for the mirrored copies too because the partition's
# width is a multiple of 0.432 um.
set tiles {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getName] eq "det_tile"} {
    lappend tiles [$inst getName]
  }
}
if {[lsort $tiles] ne {u_tile0 u_tile1 u_tile2 u_tile3}} {
  utl::error FLW 903 "expected det_tile instances u_tile0 to u_tile3, found [lsort $tiles]"
}

foreach {name x y orient} $::tile_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$::block findInst $name]
  set bbox [$inst getBBox]
  puts [format "Partition %s: %s at (%.3f, %.3f) to (%.3f, %.3f)" $name [$inst getOrient] \
    [expr {double([$bbox xMin]) / $::dbu}] [expr {double([$bbox yMin]) / $::dbu}] \
    [expr {double([$bbox xMax]) / $::dbu}] [expr {double([$bbox yMax]) / $::dbu}]]
}
