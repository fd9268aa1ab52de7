set level $::env(SCAN_LEVEL)
set mode $::env(SCAN_MODE)
set corner $::env(SCAN_CORNER)
set out $::env(SCAN_OUT)
if {$level ni {det_tile mimo_detector} || $mode ni {func shift} || $corner ni {SS TT FF}} {
  error "SCAN_LEVEL, SCAN_MODE or SCAN_CORNER not understood: $level $mode $corner"
}
foreach name {SCAN_NETLIST SCAN_SPEF} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    error "$name: $::env($name) is missing or empty"
  }
}

# LIBRARIES OF ONE CORNER
suppress_msg 1212
source flow/corner_libs.tcl
if {$level eq "mimo_detector"} {
  read_liberty $::env(SCAN_VIEWS)/det_tile_$corner.lib
}
set_cmd_units -time ps -capacitance fF

# ROUTED LEVEL
read_verilog $::env(SCAN_NETLIST)
link_design $level
read_spef $::env(SCAN_SPEF)
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# SCAN ENABLE LOADS
# Scan flops and clock gates by their cells, and at the top each partition's scan_en pin, which its view
# times.
proc enable_pins {pattern} {
  set pins {}
  foreach cell [get_cells -filter "ref_name =~ $pattern"] {
    lappend pins [get_pins [get_full_name $cell]/SE]
  }
  return $pins
}
set groups [list "scan flops" [enable_pins SDF*] "clock gates" [enable_pins ICG*]]
if {$level eq "mimo_detector"} {
  lappend groups partitions [get_pins u_tile*/scan_en]
}

# WORST PATHS
set report [open $out w]
puts $report "scan_en of $level in mode $mode at $corner, constraints/${level}_$mode.sdc"
foreach {name pins} $groups {
  puts $report "[llength $pins] SE pins of the $name"
}
close $report
set summary {}
foreach {name pins} $groups {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $side]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    lappend summary "$name $check $slack"
    set report [open $out a]
    puts $report "\n=== $name, $check"
    close $report
    report_checks -from [get_ports scan_en] -to $pins -path_delay $side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $out
  }
}
puts "Scan enable $level $mode $corner: [join $summary {, }]"
