source flow/mimo_detector/setup.tcl

# PLACEMENT BLOCKAGES
# The notch and the plain channels have no rows, which keeps the global placer out. Their blockages
# close them for legalization and every later step.
create_blockage -region $::notch
foreach channel $::plain_channels {
  create_blockage -region $channel
}

# The spine's partial blockage served global placement only.
foreach blockage [$::block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# SPINE AND ROOT GUIDES
# The spine registers of each pair belong in the spine beside that pair, and the merge and the routing
# registers at the leg's upper right corner beside the notch, where the spine starts. Registers are
# found by their hierarchical names, which flat synthesis keeps (with escaped brackets). After global
# placement each one outside its box is moved to the box's nearest edge, and detailed placement
# legalizes it there. Placement regions would hold them harder, but the global placer diverges with
# them on this floorplan and the detailed placer then fences every other cell out of the root corner.
proc guide {name patterns box {level 0}} {
  lassign [lmap value $box {um_to_dbu $value}] x1 y1 x2 y2
  set count 0
  set moved 0
  foreach inst [$::block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        lassign [$inst getLocation] x y
        set old [list $x $y]
        if {$level} {
          set pin_y [partition_pin_y $inst]
          if {$pin_y ne ""} { set y $pin_y }
        }
        set master [$inst getMaster]
        set new_x [expr {min(max($x, $x1), $x2 - [$master getWidth])}]
        set new_y [expr {min(max($y, $y1), $y2 - [$master getHeight])}]
        if {[list $new_x $new_y] ne $old} {
          $inst setLocation $new_x $new_y
          incr moved
        }
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 904 "guide $name matches no instance"
  }
  puts [format "Guide %s: %d registers, %d moved into (%.2f %.2f) (%.2f %.2f)" $name $count $moved {*}$box]
}

# The mean height of the partition pins within three cells of a register, on its output side or on
# its input side, or "" if there is none.
proc partition_pin_y {register} {
  set frontier [list [$register findITerm QN] [$register findITerm D]]
  set heights {}
  set seen [dict create $register 1]
  for {set level 0} {$level < 3 && [llength $frontier]} {incr level} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[dict exists $seen $cell]} { continue }
        dict set seen $cell 1
        set master [$cell getMaster]
        if {[$master isBlock]} {
          lappend heights [lindex [$other getAvgXY] 2]
        } elseif {![regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]} {
          foreach pin [$cell getITerms] {
            if {[$pin getSigType] ni {POWER GROUND} && $pin ne $other} { lappend next $pin }
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $heights] == 0} { return "" }
  return [expr {round([tcl::mathop::+ {*}$heights] / double([llength $heights]))}]
}

# The spine boxes stop at the partitions' halo. Each pair register goes level with the partition pins
# that it serves, since the global placer leaves many on the box edge nearest the root.

set halo_x $::env(PARTITION_HALO_X)
set halo_y $::env(PARTITION_HALO_Y)
set spine_x1 [expr {$::spine_left + $halo_x}]
set spine_x2 [expr {$::spine_right - $halo_x}]
guide spine_near {u_spine.g_pair?0?.*} [list $spine_x1 \
  [expr {$::band_bottom + $halo_y}] $spine_x2 [expr {$::band_bottom + $::tile_height - $halo_y}]] 1
guide spine_far {u_spine.g_pair?1?.*} [list $spine_x1 \
  [expr {$::far_bottom + $halo_y}] $spine_x2 [expr {$::far_bottom + $::tile_height - $halo_y}]] 1

# The port registers and their gates were fixed at their pins for global placement (place_ports.tcl).
foreach name $::anchored_names {
  [$::block findInst $name] setPlacementStatus PLACED
}

set root_width [expr {$::leg_right - $::margin_x - $::tile_width / 2}]
set root_height [expr {$::band_height / 3}]
guide root {u_merge.* u_merge_gate* u_obs.route_* u_factor.route_* u_spine.reset_* u_spine.root_*} [list \
  [expr {$::leg_right - $root_width}] [expr {$::band_bottom - $root_height}] $::leg_right \
  [expr {$::band_bottom - $halo_y}]]
