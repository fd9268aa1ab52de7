# FLOORPLAN GEOMETRY
# Every length (in um) follows from the partition's abstract, so a new outline of det_tile moves the
# whole top with it.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

set tile_master [[ord::get_db] findMaster det_tile]
if {$tile_master eq "NULL"} {
  utl::error FLW 900 "det_tile abstract is not loaded"
}
set ::tile_width [expr {double([$tile_master getWidth]) / $::dbu}]
set ::tile_height [expr {double([$tile_master getHeight]) / $::dbu}]

set ::x_grid 0.432                     ;# partition width grid, also 8 sites
set ::y_grid 0.27                      ;# row height
set ::margin_x [expr {5 * $::x_grid}]  ;# die edge to core
set ::margin_y [expr {8 * $::y_grid}]
set ::spine_width [expr {round($::env(SPINE_WIDTH) / $::x_grid) * $::x_grid}]
set ::channel_width [expr {floor($::env(CHANNEL_WIDTH) / $::y_grid) * $::y_grid}]
set ::leg_past_spine [expr {10 * $::x_grid}]

set ::band_height [expr {2 * $::tile_height + $::channel_width}]
set ::core_width [expr {2 * $::tile_width + $::spine_width}]
# One spare row above the far pair leaves room for place_macro's snap to the pin tracks.
set ::core_height [expr {2 * $::band_height + $::y_grid}]
set ::die_width [expr {$::core_width + 2 * $::margin_x}]
set ::die_height [expr {$::core_height + 2 * $::margin_y}]

# Band bottom, spine edges and the leg's east edge
set ::band_bottom [expr {$::margin_y + $::band_height}]
set ::spine_left [expr {$::margin_x + $::tile_width}]
set ::spine_right [expr {$::spine_left + $::spine_width}]
set ::leg_right [expr {$::spine_right + $::leg_past_spine}]
set ::far_bottom [expr {$::band_bottom + $::tile_height + $::channel_width}]

# PARTITION CONTEXTS
# Tiles 0 and 1 form the near pair and tiles 2 and 3 the far pair. The right copies are mirrored
# about the vertical axis, so every partition's pin edge faces the spine.
set ::tile_places [list \
  u_tile0 $::margin_x $::band_bottom R0 \
  u_tile1 $::spine_right $::band_bottom MY \
  u_tile2 $::margin_x $::far_bottom R0 \
  u_tile3 $::spine_right $::far_bottom MY]

# KEEP-OUTS
set ::notch [list $::leg_right 0 $::die_width $::band_bottom]
set ::channel_top [expr {$::band_bottom + $::tile_height + $::channel_width}]
set ::plain_channels [list \
  [list $::margin_x [expr {$::band_bottom + $::tile_height}] $::spine_left $::channel_top] \
  [list $::spine_right [expr {$::band_bottom + $::tile_height}] [expr {$::die_width - $::margin_x}] $::channel_top]]

proc um_to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}
