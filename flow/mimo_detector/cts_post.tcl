source flow/mimo_detector/setup.tcl

# CONSTRAINTS AGAINST THE BUILT TREE
# The port budgets are set against the mean clock arrival, so the SDC is read again once the tree exists.
set ::clock_tree_built 1
source $::env(MIMO_DETECTOR_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAP BALANCING
# A partition's registers are clocked at its clk pin plus the tree path of its timing view, taken midway
# between the view's min_clock_tree_path and max_clock_tree_path. Each tap is delayed by buffers until
# its registers, or its partitions' registers, reach the latest of them at the slow corner. One target
# for all keeps the spine beside each pair level with that pair, and the leg level with both. Arrivals
# are taken midway between early and late, as the port budgets and the sign-off take them: run 9 set
# the top's late arrivals against the partitions' midway ones, and its registers came out 46 ps ahead of
# the partitions' at SS in flat timing (614 against 660 ps).
set view [open $::env(DET_TILE_SLOW)]
set text [read $view]
close $view
set tree_path {}
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} { utl::error FLW 961 "No ${kind}_clock_tree_path in $::env(DET_TILE_SLOW)" }
  lappend tree_path $value
}
set ::tile_latency [expr {([lindex $tree_path 0] + [lindex $tree_path 1]) / 2}]
set ::delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Clock pins of registers, latches and partitions below a tap, through buffers and clock gates.
proc tap_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG|CKINV|INV)} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Mean arrival at the slow corner, midway between early and late, at the registers behind a tap, the
# partitions' registers included.
proc tap_arrival {net} {
  # The path iterators that give early and late arrivals need an up-to-date search.
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach iterm [tap_sinks $net] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set midway [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set arrival [sta::time_sta_ui [dict get $midway clk slow]]
    if {[[[$iterm getInst] getMaster] getName] eq "det_tile"} {
      set arrival [expr {$arrival + $::tile_latency}]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

# One delay buffer right after the tap's own buffer, which then drives only it. insert_buffer crashes
# here while it makes up the new buffer's name, so the buffer is made in the database. It is legalized
# and held before the arrivals are measured again.
proc delay_tap {tap} {
  set driver [$::block findInst clk_tap_$tap]
  set net [[$driver findITerm Y] getNet]
  set name clk_delay_${tap}_[incr ::delay_count($tap)]
  set buffer [odb::dbInst_create $::block $::delay_master $name]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
}

set taps {west leg merge near far tiles_near tiles_far}
set arrival {}
foreach tap $taps {
  dict set arrival $tap [tap_arrival [[[$::block findInst clk_tap_$tap] findITerm Y] getNet]]
}
set target [tcl::mathfunc::max {*}[dict values $arrival]]
puts [format "Clock balance: partition tree path %.1f ps, target %.1f ps" $::tile_latency $target]

# The first buffer on each tap measures its delay, and later passes add what the last step predicts
# until every tap is within 12 ps of the target.
set step {}
foreach tap $taps {
  dict set step $tap 25.0
}
for {set pass 0} {$pass < 6} {incr pass} {
  set added {}
  foreach tap $taps {
    set short [expr {$target - [dict get $arrival $tap]}]
    if {$pass == 0} {
      set count [expr {$short > 12.0 ? 1 : 0}]
    } else {
      set count [expr {$short > 12.0 ? max(1, int(round($short / [dict get $step $tap]))) : 0}]
    }
    for {set i 0} {$i < $count} {incr i} {
      delay_tap $tap
    }
    dict set added $tap $count
  }
  if {[tcl::mathop::+ {*}[dict values $added]] == 0} { break }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[string match "clk_delay_*" [$inst getName]]} { $inst setPlacementStatus FIRM }
  }
  estimate_parasitics -placement
  foreach tap $taps {
    set before [dict get $arrival $tap]
    dict set arrival $tap [tap_arrival [[[$::block findInst clk_tap_$tap] findITerm Y] getNet]]
    set count [dict get $added $tap]
    if {$count} {
      dict set step $tap [expr {max(5.0, ([dict get $arrival $tap] - $before) / $count)}]
    }
    puts [format "Clock balance pass %d: tap %-10s +%2d buffers, %.1f ps" $pass $tap $count \
      [dict get $arrival $tap]]
  }
}

report_clock_skew -digits 1
source flow/mimo_detector/clock_report.tcl

# PORT BUDGETS AGAINST THE BALANCED TREE
# The taps moved every arrival, so the SDC is read again: its reference register and port margin come
# from the balanced tree with placement wires. Read before the balance, it kept a register that the
# balance had moved off the mean.
estimate_parasitics -placement
source $::env(MIMO_DETECTOR_FLOW_SDC)
set_propagated_clock [all_clocks]

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
