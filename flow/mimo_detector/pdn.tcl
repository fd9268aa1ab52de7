# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# OFFSETS FROM THE PARTITION
# The M8 offset is searched on a 10 nm grid for the smallest distance from each partition row's M6 pins
# to the M8 strap of their net. An offset places the center of the first strap (VSS), and VDD lies
# 2.7 um above it. The M7 pair over each copy straddles its vertical center line, 0.34 um either side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster det_tile]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set pin_y {}
foreach net {VSS VDD} {
  set lowest ""
  foreach pin [[$partition findMTerm $net] getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} { continue }
      set center [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$lowest eq "" || $center < $lowest} { set lowest $center }
    }
  }
  dict set pin_y $net $lowest
}
set rows [lsort -unique -real [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "det_tile"} { continue }
  expr {[[$inst getBBox] yMin] / double($dbu)}
}]]
if {[llength $rows] == 0} { error "no det_tile copy to align the grid to" }
proc phase_distance {pin strap_low} {
  set phase [expr {fmod($pin - $strap_low, 5.4)}]
  if {$phase < 0} { set phase [expr {$phase + 5.4}] }
  if {$phase <= 1.6} { return 0.0 }
  return [expr {min($phase - 1.6, 5.4 - $phase)}]
}
set mesh_offset 0.0
set best 1e9
for {set step 0} {$step < 540} {incr step} {
  set offset [expr {$step * 0.01}]
  set worst 0.0
  foreach row $rows {
    foreach {net shift} {VSS 0.0 VDD 2.7} {
      set distance [phase_distance [expr {$row + [dict get $pin_y $net]}] [expr {$core_y + $offset + $shift - 0.8}]]
      set worst [expr {max($worst, $distance)}]
    }
  }
  if {$worst < $best - 1e-9} { set best $worst; set mesh_offset [format %.2f $offset] }
}
set pair_offset [format %.3f [expr {fmod([$partition getWidth] / 2.0 / $dbu - 0.34, 10.8)}]]
puts "Grid: M8 offset $mesh_offset (pins at most [format %.2f $best] um from their strap), partition M7 offset $pair_offset"

# STANDARD CELL GRID AND MAIN MESH
# M1 and M2 rails follow the leg's and the spine's rows, with M5 and M6 straps over them, and M7 straps
# over the rest of the L. M8 and M9 carry no signals, so the main mesh takes them at 1.6 um straps
# every 5.4 um for each net, which leaves the 1.0 um spacing that the deck wants beside straps this
# wide.
define_pdn_grid -name {top} -voltage_domains {CORE}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.544} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {1.1} -pitch {5.4} -offset $mesh_offset
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {1.1} -pitch {5.4} -offset {1.0}

add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
# Default V6 arrays break the deck's cut spacing: cuts 78 nm apart
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M7 M8}
# Default V8 arrays break the layout's wire check: cuts 114 nm apart
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION PINS
# Over each det_tile copy the M7 straps come from this grid, in VSS and VDD pairs every 10.8 um. The
# offset puts one pair 0.34 um either side of the partition's vertical center line, because the drop
# analysis draws the partition's current at the middle of each M6 supply pin.
define_pdn_grid -macro -cells {det_tile} -name {partition} -voltage_domains {CORE} \
  -halo [list $::env(PARTITION_HALO_X) $::env(PARTITION_HALO_Y) $::env(PARTITION_HALO_X) $::env(PARTITION_HALO_Y)]
add_pdn_stripe -grid {partition} -layer {M7} -width {0.544} -spacing {0.136} -pitch {10.8} -offset $pair_offset
add_pdn_connect -grid {partition} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {partition} -layers {M7 M8}
