source flow/det_tile/setup.tcl

# TIMING VIEW OF ONE CORNER
# The SDC is read without its input drivers, because write_timing_model would
# add the driver's delay to every arc of the view, and with scan_en's setup
# timed, so that the top's shift mode has its arcs.
# A routed database brings its extracted SPEF and a built tree, so the port
# budgets are set against the tree's mean arrival.
set ::ideal_drivers 1
set ::timing_view 1
set spef [expr {[info exists ::env(DET_TILE_VIEW_SPEF)] ? $::env(DET_TILE_VIEW_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
}
read_sdc constraints/det_tile.sdc
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
set views $::env(DET_TILE_BUILD)/views
write_timing_model -library_name det_tile_$corner -cell_name det_tile $views/det_tile_$corner.lib
puts "View: $views/det_tile_$corner.lib"

# ABSTRACT AND LAYOUT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/det_tile.lef
  puts "View: $views/det_tile.lef"
  set gds [file rootname $::env(DET_TILE_ODB)].gds
  if {$spef ne ""} {
    if {![file exists $gds]} { error "No GDS beside $::env(DET_TILE_ODB)" }
    file copy -force $gds $views/det_tile.gds
    puts "View: $views/det_tile.gds"
  }
}
