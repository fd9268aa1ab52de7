# PIN GROUPS ON THE SPINE EDGE
# Every pin is on the east edge. From north to south: tones, factors, clock,
# reset and test, then LLRs. Each group gets a share of the edge by its pin
# count and keeps its bus order.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set groups [list \
  tones   [concat tone_valid tone_first [bus tone_addr 10] [bus tone_cfg 22] [bus tone_data 48]] \
  factors [concat fac_valid [bus fac_addr 10] [bus fac_data 128]] \
  control [concat clk rst_n scan_en test_mode [bus scan_in 8] [bus scan_out 8]] \
  llrs    [concat llr_valid llr_first [bus llr_data 144]]]

set pin_count 0
dict for {group pins} $groups {
  incr pin_count [llength $pins]
}
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
if {$pin_count != $signal_count} {
  utl::error FLW 921 "Pin groups hold $pin_count pins, the block has $signal_count signal pins"
}

set end_gap 2.0
set group_gap 2.0
set span [expr {$die_height - 2 * $end_gap - 3 * $group_gap}]
set top [expr {$die_height - $end_gap}]
dict for {group pins} $groups {
  set bottom [expr {$top - $span * [llength $pins] / $pin_count}]
  set_io_pin_constraint -pin_names $pins -region [format "right:%.3f-%.3f" $bottom $top] -group -order
  puts [format "Pins: %-8s %3d on the east edge, y %.1f to %.1f um" $group [llength $pins] $bottom $top]
  set top [expr {$bottom - $group_gap}]
}
