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
  set carried 0
  foreach inst [$::block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        lassign [$inst getLocation] x y
        set old [list $x $y]
        set private {}
        if {$level} {
          lassign [served_pins $inst] heights private
          if {[llength $heights]} {
            set y [expr {round([tcl::mathop::+ {*}$heights] / double([llength $heights]))}]
          }
        }
        set master [$inst getMaster]
        set new_x [expr {min(max($x, $x1), $x2 - [$master getWidth])}]
        set new_y [expr {min(max($y, $y1), $y2 - [$master getHeight])}]
        if {[list $new_x $new_y] ne $old} {
          $inst setLocation $new_x $new_y
          incr moved
        }
        foreach cell $private {
          $cell setLocation $new_x $new_y
          incr carried
        }
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 904 "guide $name matches no instance"
  }
  puts [format "Guide %s: %d registers, %d moved into (%.2f %.2f) (%.2f %.2f), %d gates and buffers with them" \
    $name $count $moved {*}$box $carried]
}

# PARTITION PINS OF A PAIR REGISTER
# The pins that a register serves are those that its D cone starts from and those that its QN cone
# reaches. Buffers and inverters are passed through, since timing-driven global placement has already
# buffered these nets, and at most two other gates are. The D side is followed through drivers only, so
# the top's reset, which reaches every pair, adds no pin of another pair. A pin behind a net of more than
# eight loads (a valid that gates 144 data bits) counts only for a register that has no other pin.
# Returns the pins' heights and the gates and buffers on those paths that serve this register alone.
proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Loads of a net and of the buffers that it drives, up to 50.
proc net_loads {net} {
  set count 0
  set nets [list $net]
  while {[llength $nets] && $count <= 50} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} { continue }
      set cell [$load getInst]
      if {![[$cell getMaster] isBlock] && [is_buffer $cell] && [$cell getFirstOutput] ne "NULL"} {
        lappend nets [[$cell getFirstOutput] getNet]
      } else {
        incr count
      }
    }
  }
  return $count
}

proc served_pins {register} {
  set ::served_pins {}
  set ::served_wide {}
  set ::served_private {}
  set ::served_seen [dict create $register 1]
  trace_back [$register findITerm D] 0 0 $register
  set qn [[$register findITerm QN] getNet]
  if {$qn ne "NULL"} { trace_forward $qn 0 $register }
  set heights [expr {[llength $::served_pins] ? $::served_pins : $::served_wide}]
  return [list $heights $::served_private]
}

proc drop_private {cell} {
  set ::served_private [lsearch -all -inline -not -exact $::served_private $cell]
}

# Returns 1 if the driver of ITERM's net leads back to a partition pin.
proc trace_back {iterm gates wide register} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set cell [$driver getInst]
  if {!$wide && ![is_buffer $cell]} { set wide [expr {[net_loads $net] > 8}] }
  if {[[$cell getMaster] isBlock]} {
    set height [lindex [$driver getAvgXY] 2]
    if {$wide} { lappend ::served_wide $height } else { lappend ::served_pins $height }
    return 1
  }
  if {[is_register $cell] || [dict exists $::served_seen $cell]} { return 0 }
  dict set ::served_seen $cell 1
  if {![is_buffer $cell]} {
    if {$gates == 2} { return 0 }
    incr gates
  }
  set own 1
  foreach load [$net getITerms] {
    set other [$load getInst]
    if {[$load isInputSignal] && $other ne $register && $other ni $::served_private} { set own 0 }
  }
  if {$own} { lappend ::served_private $cell }
  set found 0
  foreach input [$cell getITerms] {
    if {[$input isInputSignal] && [trace_back $input $gates $wide $register]} { set found 1 }
  }
  if {!$found} { drop_private $cell }
  return $found
}

# Returns 1 if NET's loads lead on to a partition pin.
proc trace_forward {net gates register} {
  if {[llength [$net getBTerms]]} { return 0 }
  set found 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} { continue }
    set cell [$load getInst]
    if {[[$cell getMaster] isBlock]} {
      lappend ::served_pins [lindex [$load getAvgXY] 2]
      set found 1
      continue
    }
    if {[is_register $cell] || [dict exists $::served_seen $cell]} { continue }
    dict set ::served_seen $cell 1
    set next $gates
    if {![is_buffer $cell]} {
      if {$gates == 2} { continue }
      incr next
    }
    set own 1
    foreach input [$cell getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL" || ([$driver getInst] ne $register && [$driver getInst] ni $::served_private)} {
        set own 0
      }
    }
    if {$own} { lappend ::served_private $cell }
    set output [$cell getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [trace_forward [$output getNet] $next $register]} {
      set found 1
    } else {
      drop_private $cell
    }
  }
  return $found
}

# The spine boxes stop at the partitions' halo. Each pair register goes level with the partition pins
# that it serves, since the global placer leaves many on the box edge nearest the root, and the gates
# and buffers that serve it alone go with it: left behind, the far pair's reset gate on llr_valid stood at
# the spine's foot, and the path ran 190 um down the spine and back.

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
