source flow/mimo_detector/setup.tcl

# PORT REGISTERS
# The port registers of both ingress units, the factor window, the word count and both ready flags are
# fixed at the leg's west edge for global placement, each level with the first observation or factor pin
# in its fan-in, so that each input budget covers only a short wire. The gates that serve only these
# registers are fixed beside them too: left free, those that also read the root's registers settled
# half-way, and the path from fac_valid to obs_ready crossed the leg twice. Registers from the root reach
# them in a whole cycle. place.tcl releases all of them.
set ::port_registers {u_obs.port_* u_obs.obs_ready* u_factor.port_* u_factor.window* u_factor.fac_ready*
  u_factor.word_count*}

# The height of the first port pin within DEPTH cells before the register's D, or "" if there is none.
proc fanin_port_y {register depth} {
  set frontier [list [$register findITerm D]]
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      foreach bterm [$net getBTerms] {
        if {[string match "fac_*" [$bterm getName]] || [string match "obs_*" [$bterm getName]]} {
          return [[$bterm getBBox] yMin]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { continue }
      set cell [$driver getInst]
      if {[regexp {^(SDF|DFF|DLL|ICG)} [[$cell getMaster] getName]]} { continue }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} { lappend next $input }
      }
    }
    set frontier $next
  }
  return ""
}

set anchored {}
set unplaced {}
foreach inst [$::block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  foreach pattern $::port_registers {
    if {[string match $pattern $plain]} {
      set y [fanin_port_y $inst 4]
      if {$y eq ""} {
        lappend unplaced $inst
      } else {
        lappend anchored [list $inst $y]
      }
      break
    }
  }
}
if {[llength $anchored] == 0} { utl::error FLW 960 "No port register found" }

# Registers with no pin close in their fan-in (the word count) go level with the median pin.
set heights [lsort -integer [lmap item $anchored {lindex $item 1}]]
set median [lindex $heights [expr {[llength $heights] / 2}]]
foreach inst $unplaced {
  lappend anchored [list $inst $median]
}

# Side by side from the core's west edge, one row per pin height.
set row [um_to_dbu $::y_grid]
set left [um_to_dbu [expr {$::margin_x + 0.432}]]
array set next_x {}
foreach item [lsort -integer -index 1 $anchored] {
  lassign $item inst y
  set y [expr {($y / $row) * $row}]
  if {![info exists next_x($y)]} { set next_x($y) $left }
  $inst setLocation $next_x($y) $y
  $inst setPlacementStatus FIRM
  set next_x($y) [expr {$next_x($y) + [[$inst getMaster] getWidth]}]
}
# Gates in the registers' fan-in that drive nothing else, each beside the register that it serves.
# Buffers are left out, since global placement removes them.
set owner {}
foreach item $anchored {
  dict set owner [lindex $item 0] [lindex $item 0]
}
set logic {}
foreach item $anchored {
  set register [lindex $item 0]
  set frontier [list [$register findITerm D]]
  for {set level 0} {$level < 8 && [llength $frontier]} {incr level} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} { continue }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { continue }
      set cell [$driver getInst]
      if {[dict exists $owner $cell] || [regexp {^(SDF|DFF|DLL|ICG|BUF|TIE)} [[$cell getMaster] getName]]
          || [[$cell getMaster] isBlock]} { continue }
      dict set owner $cell $register
      lappend logic $cell
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} { lappend next $input }
      }
    }
    set frontier $next
  }
}
set pruned 1
while {$pruned} {
  set pruned 0
  foreach cell $logic {
    if {![dict exists $owner $cell]} { continue }
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
      set net [$output getNet]
      set outside [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![dict exists $owner [$load getInst]]} { set outside 1 }
      }
      if {$outside} {
        dict unset owner $cell
        set pruned 1
        break
      }
    }
  }
}
set gates 0
foreach cell $logic {
  if {![dict exists $owner $cell]} { continue }
  lassign [[dict get $owner $cell] getLocation] x y
  $cell setLocation $next_x($y) $y
  $cell setPlacementStatus FIRM
  set next_x($y) [expr {$next_x($y) + [[$cell getMaster] getWidth]}]
  lappend anchored [list $cell $y]
  incr gates
}

set ::anchored_names [lmap item $anchored {[lindex $item 0] getName}]
puts "Port registers: [expr {[llength $anchored] - $gates}] fixed at the west edge\
  ([llength $unplaced] at the median pin height), with $gates gates that serve only them"

# SPINE DENSITY FOR GLOBAL PLACEMENT
# Left open, the spine beside the pairs fills with the merge's logic, and the root guide then stacks the
# merge's registers in the few microns where the spine meets the leg, too dense to route. A partial
# blockage holds the global placer to a fifth of the spine's area; place.tcl removes it before the
# guides and legalization.
create_blockage -region [list $::spine_left $::band_bottom $::spine_right [expr {$::die_height - $::margin_y}]] \
  -max_density 20
