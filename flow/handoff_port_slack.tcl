# WORST SLACK THROUGH EACH PARTITION PORT
# Sourced at the end of a timing session that has set mode, corner, tiles, out and model (view or flat).
# A path through an input ends at the view's pin, or in the flat netlist passes the partition's first
# cells. A path through an output passes the loads outside the partition, in both.
proc port_slack {pins property} {
  set found ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      set found [expr {$found eq "" ? $value : min($found, $value)}]
    }
  }
  return [expr {$found eq "" ? "" : [format %.1f $found]}]
}

set csv [open $out/port_slack.csv w]
puts $csv "model,mode,corner,instance,port,direction,setup_ps,hold_ps"
set ports_timed 0
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set port [string range [get_full_name $pin] [string length $tile/] end]
    # The clock has its own arcs, and the view lists the supplies as plain pins.
    if {$port in {clk VDD VSS}} continue
    set direction [get_property $pin direction]

    set through {}
    if {$direction eq "input" && [$pin is_leaf]} {
      set through [list $pin]
    } else {
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {![$other is_leaf] && ![$other is_top_level_port]} continue
        set inside [string match $tile/* [get_full_name $other]]
        if {$direction eq "input" && $inside && [$other is_load]} { lappend through $other }
        if {$direction eq "output" && !$inside && [$other is_load]} { lappend through $other }
      }
      $connected finish
    }

    set setup [port_slack $through slack_max]
    set hold [port_slack $through slack_min]
    if {$setup ne "" || $hold ne ""} { incr ports_timed }
    puts $csv [join [list $model $mode $corner $tile $port $direction $setup $hold] ,]
  }
}
close $csv
puts "Port slack $model $mode $corner: $ports_timed partition ports timed, written to $out/port_slack.csv"
