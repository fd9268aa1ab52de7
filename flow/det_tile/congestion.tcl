source flow/det_tile/setup.tcl
set reports $::env(DET_TILE_BUILD)/reports

# GLOBAL ROUTE OF THE PLACED TILE
# Signals use M2 to M6 as in the final route. The map over the SRAM column
# shows whether M6 carries the outer banks' nets across the inner ones.
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -congestion_report_file $reports/3_8_congestion.rpt -allow_congestion -verbose
write_db $::env(DET_TILE_BUILD)/results/3_8_place_grt.odb
write_def $::env(DET_TILE_BUILD)/results/3_8_place_grt.def

# CONGESTION MAPS
# The session runs under the GUI, offscreen, which is what dumps the maps.
# The pictures are drawn from these tables by render.py.
gui::set_heatmap Routing Type Congestion
gui::set_heatmap Routing rebuild 1
gui::dump_heatmap Routing $reports/3_8_congestion_all.csv
gui::set_heatmap Routing Layer M6
gui::set_heatmap Routing rebuild 1
gui::dump_heatmap Routing $reports/3_8_congestion_m6.csv

# NETS OVER EACH BANK
# Every net with an M6 guide over a bank counts once against that bank's
# M6 tracks, which the plan expects to be about half used by the innermost.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[[ord::get_db] getTech] findLayer M6]
set m6_pitch [$m6 getPitch]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
foreach bank $banks {
  set box [$bank getBBox]
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set guide_box [$guide getBox]
      if {[$guide getLayer] eq $m6 &&
          [$guide_box xMin] < [$box xMax] && [$guide_box xMax] > [$box xMin] &&
          [$guide_box yMin] < [$box yMax] && [$guide_box yMax] > [$box yMin]} {
        incr crossing
        break
      }
    }
  }
  set tracks [expr {[$box getDY] / $m6_pitch}]
  puts [format "Bank %-22s x %.1f to %.1f um: %4d nets on M6 over it, %d M6 tracks (%.0f%%)" \
    [$bank getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    $crossing $tracks [expr {100.0 * $crossing / $tracks}]]
}
