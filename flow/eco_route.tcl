# Detailed route of an ECO round, in a session of its own, from the round's globally routed database.
# Input: RESULTS_DIR/6_eco_route_in.odb, ECO_ROUTE_PINS (pins whose nets lose their old wires), the flow's routing layers.
read_db $::env(RESULTS_DIR)/6_eco_route_in.odb
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# PINS WITHOUT ACCESS
# The router can stop with DRT-1231 on a pin of an unchanged net whose old wire ends where the worker
# finds no access point (the partition's first round in the build of 86e8bd3, a register's SE pin).
# Each such pin from an earlier try has its net's wire removed, so that the router connects it again.
set cleared 0
set handle [open $::env(ECO_ROUTE_PINS)]
while {[gets $handle pin] >= 0} {
  if {$pin eq ""} { continue }
  set split [string last / $pin]
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set term_name [string range $pin [expr {$split + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} { utl::error FLW 983 "ECO route: no instance for pin $pin" }
  set net [[$inst findITerm $term_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
close $handle
puts "ECO route: $cleared wires removed on pins without access"

# DETAILED ROUTE, FILL AND SUPPLIES
# A round that changed nothing keeps every wire and needs no route.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
puts "ECO route: $unrouted nets to route"
if {$unrouted > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
