set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set clocks $::env(FLAT_CLOCKS)
set out $::env(FLAT_OUT)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set started [clock seconds]
file mkdir $out

foreach name {FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    error "$name: $::env($name) is missing or empty"
  }
}
if {$corner ni {SS FF} || $mode ni {func shift} || $clocks ni {propagated ideal}} {
  error "FLAT_CORNER, FLAT_MODE or FLAT_CLOCKS not understood: $corner $mode $clocks"
}

# LIBRARIES OF ONE CORNER
# The kit's output pins with a timing group (STA-1212) are silenced, as the platform does.
suppress_msg 1212
source flow/corner_libs.tcl

# The top's constraints are in ps and fF. The kit's cells set those units, the SRAM's view is in ns and pF.
set_cmd_units -time ps -capacitance fF

# NETLISTS
# The partition's netlist supplies the det_tile module, so each copy is linked to its cells rather than
# to a view. An instance left without a module or cell stops the link.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes mimo_detector

foreach tile $tiles {
  set instance [get_cells -quiet $tile]
  if {$instance eq "" || [get_property $instance ref_name] ne "det_tile" || ![get_property $instance is_hierarchical]} {
    error "$tile is not an instance of the partition's netlist"
  }
}

# PARASITICS
# The top's SPEF goes first. A top-level D_NET replaces whatever its net already holds, while a
# partition's port nets are joined to the top nets that they continue.
proc read_parasitics {args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { error $message }
  if {[regexp -line {^Warning.*$} $text warning]} {
    error "read_spef $args does not match the netlist: $warning"
  }
}
read_parasitics $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_parasitics -path $tile $::env(FLAT_TILE_SPEF)
}

# A driver without parasitics is only accepted where its net has no load (the top's unused scan inputs).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
      -> count listed partial]} {
  error "report_parasitic_annotation not understood"
}
set drivers [lsearch -all -inline -not [split [string trim $listed] "\n"] {}]
if {[llength $drivers] != $count || $partial > 0} {
  error "$count drivers without parasitics, [llength $drivers] of them listed, and $partial partly without"
}
foreach name $drivers {
  set name [string trim $name]
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [[sta::top_instance] find_pin $name] }
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      error "$name drives [get_full_name $pin] and has no parasitics"
    }
  }
  $pins finish
}

# CONSTRAINTS
# With propagated clocks the SDC's port budgets count from the mean clock arrival, as at sign-off. Before
# the tree the clock net is one unbuffered net, so its clocks stay ideal.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc constraints/mimo_detector_$mode.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# SLACK
proc time_ps {seconds} {
  if {abs($seconds) > 1.0} { return "" }
  return [format %.1f [sta::time_sta_ui $seconds]]
}
set wns [time_ps [sta::worst_slack_cmd max]]
set tns [time_ps [sta::total_negative_slack_cmd max]]
set whs [time_ps [sta::worst_slack_cmd min]]
set ths [time_ps [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/hold.rpt

# SCAN ENABLE
# scan_en's worst paths to the scan flops' SE pins and to the clock gates' test enables. A mode that holds
# scan_en by case analysis has none.
set gate_enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend gate_enables [get_pins [get_full_name $gate]/SE]
}
set flop_enables {}
foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
  lappend flop_enables [get_pins [get_full_name $flop]/SE]
}
set report [open $out/scan_enable.rpt w]
puts $report "scan_en in mode $mode at $corner: [llength $flop_enables] scan flop SE pins, [llength $gate_enables] clock gate SE pins\n"
close $report
foreach {loads name} [list $flop_enables "scan flops" $gate_enables "clock gates"] {
  foreach side {max min} {
    set report [open $out/scan_enable.rpt a]
    puts $report "=== to the $name, [expr {$side eq "max" ? "setup" : "hold"}]"
    close $report
    report_checks -from [get_ports scan_en] -to $loads -path_delay $side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $out/scan_enable.rpt
  }
}

# MEAN CLOCK ARRIVAL
# Each level's registers are averaged as the port budgets define it, with the helper that the SDC has
# loaded. Ideal clocks arrive at 0.
set means [dict create top 0.0]
foreach tile $tiles { dict set means $tile 0.0 }
if {$clocks eq "propagated"} {
  set latencies [dict get [::clock_arrival::latencies] clk]
  set sums {}
  dict for {pin corners} $latencies {
    set level [lindex [split [get_full_name $pin] /] 0]
    if {$level ni $tiles} { set level top }
    dict lappend sums $level [lindex [dict values $corners] 0]
  }
  foreach level [dict keys $means] {
    if {![dict exists $sums $level]} { error "no register of $level has a clock arrival" }
    set values [dict get $sums $level]
    dict set means $level [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# PARTITION BUDGETS
# The partition's mode file is evaluated in a child interpreter whose constraint commands only record
# their arguments, so each port is held to exactly the budget that the partition is closed against.
proc partition_source {reader path} {
  if {$path ne "/opt/signoff/sdc.tcl"} { $reader invokehidden source $path }
}
proc partition_delay {direction args} {
  global budget
  set ports [lindex $args end]
  set side [expr {"-min" in $args ? "min" : "max"}]
  set value [lindex $args [expr {[lsearch $args -$side] + 1}]]
  foreach port $ports { dict set budget $port $direction $side $value }
}
proc partition_uncertainty {args} {
  global uncertainty
  set side [expr {"-hold" in $args ? "hold" : "setup"}]
  dict set uncertainty $side [lindex $args end-1]
}
proc partition_clock {args} {
  global budget_period
  set budget_period [lindex $args [expr {[lsearch $args -period] + 1}]]
}
set budget {}
set uncertainty {}
set reader [interp create]
$reader hide source
$reader alias source partition_source $reader
$reader alias set_input_delay partition_delay input
$reader alias set_output_delay partition_delay output
$reader alias set_clock_uncertainty partition_uncertainty
$reader alias create_clock partition_clock
$reader alias get_ports concat
$reader alias get_clocks concat
foreach command {set_case_analysis set_driving_cell set_load set_timing_derate set_false_path get_lib_cells all_inputs
    all_outputs} {
  $reader alias $command list
}
$reader eval {proc at_mean_arrival {clock} { list -clock $clock }}
$reader invokehidden source constraints/det_tile_$mode.sdc
interp delete $reader

set period [get_property [get_clocks clk] period]
if {![info exists budget_period] || abs($budget_period - $period) > 0.01} {
  error "the partition's $mode clock does not match the top's period of $period ps"
}
foreach side {setup hold} {
  if {![dict exists $uncertainty $side]} { error "the partition's $mode constraints set no $side uncertainty" }
}

# EXTERNAL DELAY AT EACH PARTITION PORT
# An input's delay is its arrival at the partition's first cells, less that copy's mean clock arrival. An
# output's is what its required time leaves outside: the period and mean less the setup uncertainty and
# the required time at the partition's driver, taken over the loads outside only. The minimum delays
# follow in the same way from the early arrivals, with the hold uncertainty.
proc worst {pins properties pick} {
  set found ""
  foreach pin $pins {
    foreach property $properties {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e20} {
        set found [expr {$found eq "" ? $value : [tcl::mathfunc::$pick $found $value]}]
      }
    }
  }
  return $found
}
proc budget_of {port direction side} {
  global budget
  dict for {pattern directions} $budget {
    # Brackets in the SDC's port names are bus bits, not character sets.
    set pattern [string map {[ \\[ ] \\]} $pattern]
    if {[string match $pattern $port] && [dict exists $directions $direction $side]} {
      return [dict get $directions $direction $side]
    }
  }
  return ""
}

set csv [open $out/ports.csv w]
puts $csv "mode,corner,instance,port,direction,status,budget_max_ps,external_max_ps,margin_max_ps,budget_min_ps,external_min_ps,margin_min_ps"
set statuses {}
set unbudgeted {}
foreach tile $tiles {
  set mean [dict get $means $tile]
  foreach pin [get_pins $tile/*] {
    set port [string range [get_full_name $pin] [string length $tile/] end]
    set direction [get_property $pin direction]
    set budget_max [budget_of $port $direction max]
    set budget_min [budget_of $port $direction min]
    if {$budget_max eq "" || $budget_min eq ""} {
      if {$tile eq [lindex $tiles 0]} { lappend unbudgeted $port }
      continue
    }

    set inside {}
    set outside {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {![$other is_leaf] && ![$other is_top_level_port]} continue
      if {[string match $tile/* [get_full_name $other]]} {
        if {($direction eq "input" && [$other is_load]) || ($direction eq "output" && [$other is_driver])} {
          lappend inside $other
        }
      } elseif {$direction eq "output" && [$other is_load]} {
        lappend outside $other
      }
    }
    $connected finish

    set external_max ""
    set external_min ""
    if {$direction eq "input"} {
      set late [worst $inside {arrival_max_rise arrival_max_fall} max]
      set early [worst $inside {arrival_min_rise arrival_min_fall} min]
      if {$late ne ""} { set external_max [expr {$late - $mean}] }
      if {$early ne ""} { set external_min [expr {$early - $mean}] }
    } elseif {[llength $inside] == 1 && [llength $outside] > 0} {
      set required_max ""
      set required_min ""
      foreach edge {rise fall} {
        set arrival [worst $inside arrival_max_$edge max]
        set slack [worst $outside slack_max_$edge min]
        if {$arrival ne "" && $slack ne ""} {
          set value [expr {$arrival + $slack}]
          set required_max [expr {$required_max eq "" ? $value : min($required_max, $value)}]
        }
        set arrival [worst $inside arrival_min_$edge min]
        set slack [worst $outside slack_min_$edge min]
        if {$arrival ne "" && $slack ne ""} {
          set value [expr {$arrival - $slack}]
          set required_min [expr {$required_min eq "" ? $value : max($required_min, $value)}]
        }
      }
      if {$required_max ne ""} {
        set external_max [expr {$period + $mean - [dict get $uncertainty setup] - $required_max}]
      }
      if {$required_min ne ""} {
        set external_min [expr {$mean + [dict get $uncertainty hold] - $required_min}]
      }
    }

    if {$external_max ne "" && $external_min ne ""} {
      set status timed
      set margin_max [format %.1f [expr {$budget_max - $external_max}]]
      set margin_min [format %.1f [expr {$external_min - $budget_min}]]
      set external_max [format %.1f $external_max]
      set external_min [format %.1f $external_min]
    } else {
      # Tied, held by case analysis, unconnected or without a check outside
      set open [expr {[llength $inside] == 0 || ($direction eq "output" && [llength $outside] == 0)}]
      set status [expr {$open ? "unconnected" : "untimed"}]
      set external_max ""
      set external_min ""
      set margin_max ""
      set margin_min ""
    }
    dict incr statuses $status
    puts $csv [join [list $mode $corner $tile $port $direction $status $budget_max $external_max $margin_max \
                       $budget_min $external_min $margin_min] ,]
  }
}
close $csv

# Only the clock goes without a budget.
if {$unbudgeted ne "clk"} {
  error "partition ports without a budget in the $mode constraints: $unbudgeted"
}

# SUMMARY
set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "clocks $clocks"
foreach name {FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF} {
  puts $summary "[string tolower [string range $name 5 end]] $::env($name)"
}
puts $summary "period_ps [format %.1f $period]"
puts $summary "wns_ps $wns"
puts $summary "tns_ps $tns"
puts $summary "whs_ps $whs"
puts $summary "hold_tns_ps $ths"
dict for {level mean} $means {
  puts $summary "clock_mean_${level}_ps [format %.1f $mean]"
}
foreach status {timed untimed unconnected} {
  puts $summary "ports_$status [expr {[dict exists $statuses $status] ? [dict get $statuses $status] : 0}]"
}
puts $summary "ports_without_budget [join $unbudgeted { }]"
puts $summary "elapsed_s [expr {[clock seconds] - $started}]"
close $summary
puts "Flat timing $mode $corner: WNS $wns ps, TNS $tns ps, worst hold $whs ps"
