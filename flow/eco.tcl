source $::env(SCRIPTS_DIR)/load.tcl
# A later round starts from the routed result of the round before it.
set input $::env(ECO_INPUT)
load_design $input.odb $input.sdc

# Every step of the flow bars DONT_USE_CELLS in its own session, and so must this one. Left free, the
# top's round put the delay cell HB1xp67 on its longest spine wire as a slew buffer (714 ps slew).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTED PARASITICS AND BUDGETS AT THE TREE
# The SDC sets the port budgets against the register nearest the mean clock arrival. Read before the
# parasitics, it picked the top's reference from arrivals without wires, one 16.6 ps early at the typical
# corner (run 11). ECO_PARASITICS_FIRST = 1 reads them first, as both levels' rounds do since partition
# run 5 and top run 12.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
  }
}
set parasitics_first [expr {[info exists ::env(ECO_PARASITICS_FIRST)] && $::env(ECO_PARASITICS_FIRST) == 1}]
if {$parasitics_first} { read_parasitics }
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if {!$parasitics_first} { read_parasitics }
report_wns
report_tns
report_worst_slack -min

# REPAIR OF THE ROUND
# ECO_REPAIR = timing, the rounds: slew, setup and hold repair on the global routes' estimate.
# ECO_REPAIR = slew, the top's last stage: one buffer on each net whose extracted wire leaves a pin over
# its slew limit, and nothing else. The top's round upsized a buffer on the reset bypass, whose net the
# router then took along M2 and M3 for 160 um (8.1 kOhm against 2.6 before), and its load read 395 ps
# of slew against 320 at every corner (build of 35d7b4a). The repair reads the pins from the extracted
# parasitics, before any wire is set aside.
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "timing"}]
if {$repair ni {timing slew}} { utl::error FLW 984 "ECO_REPAIR is $repair, not timing or slew" }
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      dict set pins $pin [list $limit $slew]
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 985 "ECO: slew line not read: $line"
    }
  }
  return $pins
}
if {$repair eq "slew"} {
  set slew_pins [slew_violators]
  puts "ECO: [dict size $slew_pins] pins over their slew limit"
  dict for {pin values} $slew_pins { puts "ECO: $pin slew [lindex $values 1] ps, limit [lindex $values 0] ps" }
}

# STARTING PLACEMENT
# Every instance's master and place, so that the nets of new, resized or
# moved cells can be found after the edits.
proc placement_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
remove_fillers
set locked {}
set before [placement_state $block]

# Each signal pin's preferred access points, as the last route left them.
set access {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    dict set access "[$inst getName]/[[$iterm getMTerm] getName]" [lmap point [$iterm getPrefAccessPoints] {$point getPoint}]
  }
}

# ROUTED WIRES SET ASIDE
# With incremental global routing on, the repair strips the wire of every net
# that a trial move touches, even where it undoes the move. Every routed wire
# is therefore detached first, and given back to each net that the round
# leaves unchanged, so that the router sees exactly the changed nets.
set detached {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    dict set detached [$net getName] $wire
  }
}
puts "ECO: [dict size $detached] routed wires set aside"
global_route -start_incremental

# SCAN OUTPUT BUFFERS
# The chains' last flops drive their functional loads and the scan_out pin
# on one net. Each such pin gets a buffer of its own beside the port.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match "scan_out*" [$bterm getName]]} { continue }
  set net [$bterm getNet]
  if {[llength [$net getITerms]] < 2} { continue }
  set name [string map {[ _ ] _} [$bterm getName]]
  # A net that carries the port's name would clash with the port in the netlist.
  if {[$net getName] eq [$bterm getName]} {
    $net rename eco_${name}_in
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_${name}_buffer]
  set out [odb::dbNet_create $block eco_${name}]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $bterm connect $out
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [expr {[$box xMin] - 4 * $dbu}] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "ECO: $port_buffers scan output buffers"
global_connect

# SLEW AND TIMING REPAIR
if {$repair eq "timing"} {
  repair_design -slew_margin 10 -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 10 -verbose
}

# SLEW BUFFERS
# The pins over the limit on one net share a buffer, placed halfway between the driver and their
# centre; a driver over the limit gives the buffer all its loads. The legalizer then moves it to a row.
proc pin_centre {block name} {
  set split [string last / $name]
  set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$split - 1}]]]]
  if {$split < 0 || $inst eq "NULL"} { utl::error FLW 986 "ECO: no instance for pin $name" }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
if {$repair eq "slew"} {
  set by_net {}
  dict for {name values} $slew_pins {
    dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $name]]] $name
  }
  set count 0
  dict for {net_name names} $by_net {
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { utl::error FLW 987 "ECO: net $net_name has [llength $driver] driver pins" }
    set driver_name [get_full_name $driver]
    if {$driver_name in $names} {
      set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] {get_full_name $pin}]
    } else {
      set loads $names
    }
    lassign [pin_centre $block $driver_name] dx dy
    set lx 0.0
    set ly 0.0
    foreach load $loads {
      lassign [pin_centre $block $load] x y
      set lx [expr {$lx + $x / [llength $loads]}]
      set ly [expr {$ly + $y / [llength $loads]}]
    }
    set x [expr {($dx + $lx) / 2.0 / $dbu}]
    set y [expr {($dy + $ly) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $loads -location [list $x $y] \
      -buffer_name eco_slew$count -net_name eco_slew_net$count
    puts "ECO: slew buffer eco_slew$count on $net_name from $driver_name to $loads at ([format %.2f $x], [format %.2f $y]) um"
    incr count
  }
  puts "ECO: $count slew buffers"
}

# LEGALIZATION
# Cells that the repair left alone are locked, so only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# WIRES OF CHANGED CELLS
# Nets on a new, resized or moved cell lose their wires, so that the router
# connects them again.
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set dirty [$net getName] $net }
  }
}

# PINS WHOSE ACCESS POINT MOVED
# The router chooses each pin's access point with the cells around it, and an old wire ends on the
# access point of its route. A new or resized cell can move the access point of an unchanged neighbour,
# and the router then stops with DRT-1231 on that pin, as the top's run 9 and the build after release
# 1.0 did (a merge flop's SE pin). Pin access is run again on the legalized cells, and every net with
# a pin whose preferred access point moved is routed again as well. It runs in a session of its own:
# run in this one, it left the router holding the design without its wires, and the router then
# routed every net again (the partition's first round of the build of 5b148fe).
set access_odb $::env(RESULTS_DIR)/6_eco_pin_access.odb
set access_out $::env(RESULTS_DIR)/6_eco_pin_access.txt
file delete -force $access_out
write_db $access_odb
exec env PIN_ACCESS_ODB=$access_odb PIN_ACCESS_OUT=$access_out \
  openroad -no_init -exit -threads $::env(NUM_CORES) flow/pin_access.tcl >@ stdout 2>@ stderr
set now_access {}
set handle [open $access_out]
while {[gets $handle line] >= 0} { dict set now_access [lindex $line 0] [lindex $line 1] }
close $handle
file delete -force $access_odb
if {[dict size $now_access] == 0} { utl::error FLW 981 "No access points read from $access_out" }
set moved_access 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $access $key]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $dirty [$net getName]]} { continue }
    if {![dict exists $now_access $key]} { utl::error FLW 982 "No access point of $key read" }
    if {[dict get $now_access $key] ne [dict get $access $key]} {
      dict set dirty [$net getName] $net
      incr moved_access
    }
  }
}
puts "ECO: $moved_access more nets on pins whose access point moved"

# Untouched nets keep their old wires. The router's search and repair takes
# every old wire end that lies on a pin as a connection to it, and stops with
# DRT-1231 when a worker's box holds such an end but none of the pin's access
# points. That happens where an end sits on a gcell line and the access points
# lie on the other side: in the top's run 9, on a merge flop's SE strip.
# ECO_REROUTE = all routes every signal net again from its kept guides, for a
# level whose changes are spread over a dense region.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "touched"}]
set changed [dict size $dirty]
if {$reroute eq "all" && $changed > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { dict set dirty [$net getName] $net }
  }
} elseif {$reroute ne "touched"} {
  utl::error FLW 980 "ECO_REROUTE is $reroute, not touched or all"
}
set removed 0
set restored 0
dict for {name wire} $detached {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $dirty $name] || [$net getWire] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  } else {
    $wire attach $net
    incr restored
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
    if {![dict exists $dirty [$net getName]]} { error "ECO: [$net getName] lost its wire but was not changed" }
  }
}
puts "ECO: $changed nets changed ($moved_access of them for a moved access point), $removed wires removed, $restored restored, $unrouted nets to route"
global_route -end_incremental

# GLOBALLY ROUTED RESULT
# The detailed route runs in a session of its own (flow/eco_route.tcl), which can be tried again
# with more nets cleared when the router finds a pin without access.
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_eco_route_in.odb
