source flow/mimo_detector/setup.tcl

# CLOCK ARRIVALS AT THE PARTITIONS AND THE TOP'S REGISTERS
# A partition's registers are clocked at its clk pin's arrival plus the clock tree path of its timing
# view. Late figures are the slow corner's latest arrival and the slow view's max_clock_tree_path, early
# ones the fast corner's earliest and the fast view's min_clock_tree_path. The top's registers are
# grouped by place: the spine beside each pair, and the leg.
proc view_tree_path {file kind} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 970 "No ${kind}_clock_tree_path in $file"
  }
  return $value
}

proc arrival_stats {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set count [llength $pins]
  return [format "%5d  late %6.1f (%6.1f to %6.1f)  early %6.1f (%6.1f to %6.1f)" $count \
    [expr {[tcl::mathop::+ {*}$late] / $count}] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathop::+ {*}$early] / $count}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

set internal_late [view_tree_path $::env(DET_TILE_SLOW) max]
set internal_early [view_tree_path $::env(DET_TILE_FAST) min]
puts [format "Clock: partition view tree path, late %.1f ps, early %.1f ps" $internal_late $internal_early]
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  set pin [get_pins $tile/clk]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts [format "Clock: %s clk pin late %6.1f early %6.1f, registers late %6.1f early %6.1f" $tile \
    $late $early [expr {$late + $internal_late}] [expr {$early + $internal_early}]]
}

set groups [dict create spine_near {} spine_far {} leg {} lockups {}]
foreach inst [$::block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDFH*" $master]} {
    lassign [$inst getLocation] x y
    if {$y < [um_to_dbu $::band_bottom]} {
      set group leg
    } elseif {$y < [um_to_dbu $::far_bottom]} {
      set group spine_near
    } else {
      set group spine_far
    }
  } elseif {[string match "DLL*" $master]} {
    set group lockups
  } else {
    continue
  }
  dict lappend groups $group [get_pins [$inst getName]/CLK]
}
dict for {group pins} $groups {
  if {[llength $pins]} {
    puts [format "Clock: %-10s %s" $group [arrival_stats $pins]]
  }
}
