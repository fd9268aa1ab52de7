source flow/mimo_detector/setup.tcl

# OUTLINE
# The die is the bounding box of the L. The notch is taken out later by blockages on every layer.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $::die_width $::die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $::margin_x $::margin_y \
  [expr {$::die_width - $::margin_x}] [expr {$::die_height - $::margin_y}]]

puts [format "Outline: partition %.3f x %.3f um, die %.3f x %.3f um, notch %.1f%% of the box" \
  $::tile_width $::tile_height $::die_width $::die_height \
  [expr {100.0 * ($::die_width - $::leg_right) * $::band_bottom / ($::die_width * $::die_height)}]]
puts "Outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
