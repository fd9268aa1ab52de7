source flow/det_tile/setup.tcl
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set failures {}

# PLACEMENT, GRID AND OUTLINE
# The column's own grid is 0.432 um in x and 2.16 um in y from the die
# origin, which keeps mirrored copies and the M4 pins on track.
set x_step [expr {round(0.432 * $dbu)}]
set y_step [expr {round(2.16 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name $box]
  if {![$inst isFixed]} {
    lappend failures "$name is [$inst getPlacementStatus], not FIXED"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name at ($x, $y) is off the manufacturing grid"
  }
  if {$x % $x_step || $y % $y_step} {
    lappend failures "$name at ($x, $y) is off the 0.432 x 2.16 um column grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$inst getOrient] ne "MY"} {
    lappend failures "$name is [$inst getOrient], its pins must face the spine (MY)"
  }
}
if {[llength $macros] != 4} {
  lappend failures "[llength $macros] SRAMs, expected 4"
}

# OVERLAPS
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $i] name_a a
    lassign [lindex $macros $j] name_b b
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "$name_a overlaps $name_b"
    }
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "CHECK MACROS FAIL: [llength $failures] problems"
  exit 1
}
puts "CHECK MACROS PASS: [llength $macros] SRAMs fixed, on grid, inside the core, MY, apart"
