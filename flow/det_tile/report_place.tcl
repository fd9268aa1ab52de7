source flow/det_tile/setup.tcl
read_sdc constraints/det_tile.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set reports $::env(DET_TILE_BUILD)/reports

# SUMMARY AT ONE CORNER
puts "Placed timing at $corner"
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# CELLS BY UNIT
# A unit is the first level of the instance name. Taps and end caps are
# counted apart.
set units {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    incr physical
    continue
  }
  set name [$inst getName]
  set unit [string map {\\ {}} [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "det_tile"}]]
  dict incr units $unit
}
puts [format "%-28s %8s" unit cells]
set total 0
foreach unit [lsort -dictionary [dict keys $units]] {
  puts [format "%-28s %8d" $unit [dict get $units $unit]]
  incr total [dict get $units $unit]
}
puts [format "%-28s %8d  (and %d taps and end caps)" total $total $physical]

# WORST PATHS
# One line a path: slack, cells on the data path (and how many of them are
# buffers or inverters), the units of start and end, start and end.
proc unit_of {name} {
  return [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "det_tile"}]
}
puts [format "%9s %6s %6s  %-22s %-22s %s" slack cells bufinv from to "start -> end"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set cells 0
  set repeaters 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$pin eq $start || [$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    incr cells
    set cell [[$pin instance] liberty_cell]
    if {[$cell is_buffer] || [$cell is_inverter]} {
      incr repeaters
    }
  }
  set start_name [get_full_name $start]
  set end_name [get_full_name [get_property $path_end endpoint]]
  puts [format "%9.1f %6d %6d  %-22s %-22s %s -> %s" [sta::time_sta_ui [$path_end slack]] $cells $repeaters \
    [unit_of $start_name] [unit_of $end_name] $start_name $end_name]
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/3_7_worst_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $reports/3_7_worst_paths.rpt

write_verilog $::env(DET_TILE_BUILD)/results/3_place.v
