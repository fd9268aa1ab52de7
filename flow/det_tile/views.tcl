source flow/det_tile/setup.tcl

# TIMING VIEW OF ONE CORNER
# The SDC is read without its input drivers, because write_timing_model would
# add the driver's delay to every arc of the view.
set ::ideal_drivers 1
read_sdc constraints/det_tile.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
set views $::env(DET_TILE_BUILD)/views
write_timing_model -library_name det_tile_$corner -cell_name det_tile $views/det_tile_$corner.lib
puts "View: $views/det_tile_$corner.lib"

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/det_tile.lef
  puts "View: $views/det_tile.lef"
}
