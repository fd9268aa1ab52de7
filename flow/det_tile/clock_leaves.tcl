# Clock leaf report: every net that drives clock pins, its sinks, spread and worst slew at one corner.
# The sign-off's clocks check judges the worst clock pin; this report lists the margin of every leaf
# net under that limit, so that a tree whose leaves stand near the limit shows before it fails.
# Input: DET_TILE_ODB, DET_TILE_SPEF, DET_TILE_CORNER (TT unless set), CLOCK_LEAVES_OUT (CSV).
source flow/det_tile/setup.tcl
if {![info exists ::env(DET_TILE_SPEF)] || ![file exists $::env(DET_TILE_SPEF)]} {
  error "clock_leaves: no SPEF given (DET_TILE_SPEF)"
}
read_spef $::env(DET_TILE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/det_tile.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK PINS
# A sink is a register's, a clock gate's or an SRAM's clock pin.
proc clock_sink {iterm} {
  set name [[$iterm getMTerm] getName]
  set master [[[$iterm getInst] getMaster] getName]
  if {$name eq "CLK" && ([string match "SDF*" $master] || [string match "DFF*" $master] || [string match "ICG*" $master] || [string match "DHL*" $master] || [string match "DLL*" $master])} { return 1 }
  if {$name eq "clk" && $master eq "fakeram_256x128"} { return 1 }
  return 0
}

# Worst slew at a pin, rise or fall, in the libraries' time unit (ps).
proc pin_slew {name} {
  set value [get_property [get_pins $name] slew_max]
  if {![string is double -strict $value]} { error "clock_leaves: slew at $name reads '$value'" }
  return $value
}

set rows {}
foreach net [$block getNets] {
  set sinks {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    if {[clock_sink $iterm]} { lappend sinks $iterm }
  }
  if {[llength $sinks] == 0} { continue }
  if {$driver eq ""} { error "clock_leaves: [$net getName] drives [llength $sinks] clock pins from no cell" }
  lassign [$driver getAvgXY] found dx dy
  set xs {}
  set ys {}
  set far 0.0
  set worst 0.0
  set worst_pin ""
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found px py
    lappend xs $px
    lappend ys $py
    set d [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
    if {$d > $far} { set far $d }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set s [pin_slew $pin_name]
    if {$s > $worst} { set worst $s; set worst_pin $pin_name }
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set spread [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  lappend rows [list [$net getName] [[[$driver getInst] getMaster] getName] [llength $sinks] $spread $far $worst $worst_pin]
}
if {[llength $rows] == 0} { error "clock_leaves: no net drives a clock pin" }

set rows [lsort -real -decreasing -index 5 $rows]
set out [open $::env(CLOCK_LEAVES_OUT) w]
puts $out "net,driver,sinks,spread_um,farthest_um,worst_slew_ps,worst_pin"
foreach row $rows {
  lassign $row net cell sinks spread far slew pin
  puts $out [format "%s,%s,%d,%.1f,%.1f,%.1f,%s" $net $cell $sinks $spread $far $slew $pin]
}
close $out

# SUMMARY
set slews {}
foreach row $rows { lappend slews [lindex $row 5] }
set count [llength $rows]
set median [lindex [lsort -real $slews] [expr {$count / 2}]]
puts [format "Clock leaves at %s: %d nets, worst slew %.1f ps on %s (%s, %d sinks, spread %.1f um, farthest %.1f um), median %.1f ps" \
  $corner $count [lindex $rows 0 5] [lindex $rows 0 0] [lindex $rows 0 6] [lindex $rows 0 2] [lindex $rows 0 3] [lindex $rows 0 4] $median]
foreach limit {50 55 60} {
  set over 0
  foreach s $slews { if {$s > $limit} { incr over } }
  puts [format "Clock leaves at %s: %d nets above %d ps" $corner $over $limit]
}
puts "Clock leaves, the ten worst:"
foreach row [lrange $rows 0 9] {
  lassign $row net cell sinks spread far slew pin
  puts [format "  %-34s %-20s %4d sinks  spread %6.1f um  farthest %6.1f um  %5.1f ps" $net $cell $sinks $spread $far $slew]
}
