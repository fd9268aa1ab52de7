# SCAN CHAINS BY LOCATION
# Eight chains, one per band of equal flop count from north to south. Each
# chain enters at its scan_in pin on the east edge, runs west through the
# band's upper half in columns, and comes back east through the lower half to
# its scan_out pin. SDFH has only QN, so every chain inverts at each flop.
# The SI tie cells of the scan swap are removed as the chains take their SIs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set column [expr {int(6.0 * $dbu)}]

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Columns of width $column, in x order given by direction, and up and down in turn.
proc serpentine {flops column west} {
  set keyed {}
  foreach flop $flops {
    lassign [inst_xy $flop] x y
    set col [expr {$x / $column}]
    if {$west} { set col [expr {-$col}] }
    lappend keyed [list $col $y $flop]
  }
  set ordered {}
  set keyed [lsort -integer -index 0 $keyed]
  set start 0
  set turn 0
  while {$start < [llength $keyed]} {
    set col [lindex $keyed $start 0]
    set end $start
    while {$end + 1 < [llength $keyed] && [lindex $keyed [expr {$end + 1}] 0] == $col} { incr end }
    set run [lsort -integer -index 1 [lrange $keyed $start $end]]
    if {$turn} { set run [lreverse $run] }
    foreach item $run { lappend ordered [lindex $item 2] }
    set turn [expr {!$turn}]
    set start [expr {$end + 1}]
  }
  return $ordered
}

# The net on a port, made if the port has none.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 931 "No port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Disconnect an input pin; a tie cell left driving nothing goes with its net.
proc free_input {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return }
  $iterm disconnect
  set loads 0
  set ties {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend ties [$other getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      if {[string match "TIE*" [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    odb::dbNet_destroy $net
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} { lappend flops $inst }
}
set count [llength $flops]
if {$count < $chains} { utl::error FLW 932 "Only $count scan flops" }

# Bands from north to south.
set keyed {}
foreach flop $flops {
  lassign [inst_xy $flop] x y
  lappend keyed [list $y $flop]
}
set keyed [lsort -integer -decreasing -index 0 $keyed]

set removed_ties 0
set ties_before [llength [lsearch -all -regexp [lmap i [$block getInsts] {[$i getMaster] getName}] {^TIE}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set band [lmap item [lrange $keyed $first $last] {lindex $item 1}]
  set half [expr {[llength $band] / 2}]
  set order [concat [serpentine [lrange $band 0 [expr {$half - 1}]] $column 1] \
                    [serpentine [lrange $band $half end] $column 0]]

  # scan_in -> SI ... QN -> SI ... QN -> scan_out
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    set si [$flop findITerm SI]
    free_input $si
    $si connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      $qn connect $previous
    }
  }

  # The port's old driver (a tie in the RTL) is dropped.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out connect $previous
  if {$old ne "NULL" && $old ne $previous} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match "TIE*" [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
  }
  puts [format "Scan chain %d: %d flops" $chain [llength $order]]
}

set ties_after [llength [lsearch -all -regexp [lmap i [$block getInsts] {[$i getMaster] getName}] {^TIE}]]
puts "Scan stitch: $count flops in $chains chains, tie cells $ties_before -> $ties_after"

# Every SI must now be driven by a flop or a scan_in port.
set loose 0
foreach flop $flops {
  set net [[$flop findITerm SI] getNet]
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "SDFH*" [[[$iterm getInst] getMaster] getName]]} { set driven 1 }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_in*" [$bterm getName]]} { set driven 1 }
  }
  if {!$driven} { incr loose }
}
if {$loose > 0} { utl::error FLW 933 "$loose scan flops have an SI off the chains" }

global_connect
