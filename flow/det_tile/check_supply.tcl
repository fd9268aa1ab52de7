source flow/det_tile/setup.tcl
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set failures {}

# LOGICAL SUPPLY CONNECTIONS
# Every supply pin of every instance must be on a supply net of its kind,
# which catches cells added after the last global_connect.
set checked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr checked
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}

# GRID CONNECTIVITY
# Before detailed placement the cells are not on their rows yet, so only
# fixed instances are held to the grid there.
set floorplanning [expr {[info exists ::env(CHECK_PLACED)] && !$::env(CHECK_PLACED)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend failures "no supply net $net_name"
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    lappend failures "$net_name has no block pin"
  }
  set options {}
  if {$floorplanning} {
    lappend options -floorplanning
  }
  if {[catch {check_power_grid -net $net_name {*}$options} message]} {
    lappend failures "check_power_grid $net_name: $message"
  } elseif {$message ne "" && $message != 1} {
    lappend failures "check_power_grid $net_name returned $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "CHECK SUPPLY FAIL: [llength $failures] problems"
  exit 1
}
puts "CHECK SUPPLY PASS: $checked supply pins connected, VDD and VSS grids whole"
