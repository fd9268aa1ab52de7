source flow/mimo_detector/setup.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# CLOCK TRUNK AND TAPS
# Over the L the stock tree puts branch points on the partitions and reaches the spine through long
# repaired wires, which spread the registers' arrivals over 200 ps. A trunk of buffers runs instead from
# the clk pin along the leg to a hub below the spine root, and up the spine past both pairs. Each group
# of sinks hangs on a tap of its own: the port registers at the west edge, the rest of the leg, the
# merge's clock gate, the spine beside each pair, and each pair's two clk pins. The tree builder then
# builds only the taps' trees and those behind the clock gates, and cts_post.tcl delays each tap until
# its registers meet their partitions'. Trunk and tap buffers are legalized here and then held, so that
# later legalization cannot pull a tap away from the trunk.
set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set clock_net [[$::block findBTerm clk] getNet]

proc add_clock_buffer {name x y input} {
  set buffer [odb::dbInst_create $::block $::trunk_master $name]
  $buffer setLocation [um_to_dbu $x] [um_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# Sinks now on clk, sorted into taps
set spine_x [expr {($::spine_left + $::spine_right) / 2}]
set west_x [um_to_dbu [expr {$::margin_x + 40.0}]]
set taps [dict create west {} leg {} merge {} near {} far {} tiles_near {} tiles_far {}]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [$iterm getAvgXY] found x y
  if {$master eq "det_tile"} {
    set tap [expr {$y < [um_to_dbu $::far_bottom] ? "tiles_near" : "tiles_far"}]
  } elseif {[string match "ICG*" $master]} {
    set tap merge
  } elseif {$y < [um_to_dbu $::band_bottom]} {
    set tap [expr {$x < $west_x ? "west" : "leg"}]
  } elseif {$y < [um_to_dbu $::far_bottom]} {
    set tap near
  } else {
    set tap far
  }
  dict lappend taps $tap $iterm
  $iterm disconnect
}

# Trunk along the leg at the clk pin's height, then up the spine
set clock_y [expr {double([[[$::block findBTerm clk] getBBox] yMin]) / $::dbu}]
set hub_y [expr {$::band_bottom - 40.0}]
set near_y [expr {$::band_bottom + $::tile_height / 2}]
set far_y [expr {$::far_bottom + $::tile_height / 2}]
set net $clock_net
set step 0
foreach x {10 70 130 190} {
  set net [add_clock_buffer clk_trunk_$step $x $clock_y $net]
  if {$step == 0} { set west $net }
  incr step
}
set hub [add_clock_buffer clk_hub $spine_x $hub_y $net]
set net [add_clock_buffer clk_spine_0 $spine_x [expr {($hub_y + $near_y) / 2}] $hub]
set spine_near [add_clock_buffer clk_spine_1 $spine_x $near_y $net]
set net [add_clock_buffer clk_spine_2 $spine_x [expr {$near_y + ($far_y - $near_y) / 3}] $spine_near]
set net [add_clock_buffer clk_spine_3 $spine_x [expr {$near_y + 2 * ($far_y - $near_y) / 3}] $net]
set spine_far [add_clock_buffer clk_spine_4 $spine_x $far_y $net]

# Taps
set tap_nets {}
set west_tap_x [expr {$::margin_x + 20.0}]
foreach {tap source x y} [list west $west $west_tap_x $clock_y leg $hub $spine_x $hub_y \
    merge $hub $spine_x $hub_y near $spine_near $spine_x $near_y far $spine_far $spine_x $far_y \
    tiles_near $spine_near $spine_x $near_y tiles_far $spine_far $spine_x $far_y] {
  set output [add_clock_buffer clk_tap_$tap $x $y $source]
  foreach iterm [dict get $taps $tap] {
    $iterm connect $output
  }
  dict set tap_nets $tap [$output getName]
  puts [format "Clock tap %s: %d sinks" $tap [llength [dict get $taps $tap]]]
}

detailed_placement
foreach inst [$::block getInsts] {
  if {[string match "clk_trunk_*" [$inst getName]] || [string match "clk_spine_*" [$inst getName]] ||
      [string match "clk_tap_*" [$inst getName]] || [$inst getName] eq "clk_hub"} {
    $inst setPlacementStatus FIRM
  }
}

# Trees for the register taps and for every net behind a clock gate
set tree_nets [lmap tap {west leg merge near far} {dict get $tap_nets $tap}]
foreach inst [$::block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# The names go to the tree builder as one plain string, since a Tcl list would brace the escaped ones.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $tree_nets " "]]
