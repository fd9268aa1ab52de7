source flow/mimo_detector/setup.tcl

# SCAN CHAINS BY LOCATION
# Chain k runs from scan_in[k] through one flop of the top beside that pin, u_tile0 to u_tile3 and then
# through the rest of the top's own segment to scan_out[k]. The head flop keeps the long way from the
# leg's west edge to u_tile0 between two registers, since the SDFH's SI arcs are timed in func too. A DLLx1 lockup latch on clk stands before each partition after the first and before the
# top's segment, so the skew between the partitions' trees and the top's cannot break shift hold. Each
# latch sits beside the pin that it feeds, which leaves the half cycle after it short.
#
# The segment first takes the spine's flops from north to south, dealt to the chains in turn, and then
# one band of the leg per chain from north to south, each crossed from east to west in columns. The
# scan_out pins sit together on the leg's west edge. SDFH has only QN, so every chain inverts at each
# flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set column [expr {int(6.0 * $dbu)}]
set ::clock_net [[$block findBTerm clk] getNet]
set ::lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Columns of width $column from east to west, up and down in turn.
proc serpentine {flops column} {
  set keyed {}
  foreach flop $flops {
    lassign [inst_xy $flop] x y
    lappend keyed [list [expr {-($x / $column)}] $y $flop]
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

# A lockup latch on clk beside the point (x, y), clamped into the spine's rows.
proc add_lockup {name x y} {
  set halo [um_to_dbu $::env(PARTITION_HALO_X)]
  set left [expr {[um_to_dbu $::spine_left] + $halo}]
  set right [expr {[um_to_dbu $::spine_right] - $halo - [$::lockup_master getWidth]}]
  set latch [odb::dbInst_create $::block $::lockup_master $name]
  [$latch findITerm CLK] connect $::clock_net
  $latch setLocation [expr {min(max($x, $left), $right)}] $y
  $latch setPlacementStatus PLACED
  return $latch
}

# Buffers that earlier repair strung on a net with one load are taken out, up to a port's own buffer.
# The old path from u_tile3 to scan_out crosses the die, and its buffers would stay on the new chain.
proc strip_buffers {net} {
  while {[llength [$net getBTerms]] == 0} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return }
    set buffer [[lindex $loads 0] getInst]
    if {![string match "BUF*" [[$buffer getMaster] getName]]} { return }
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} { return }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr ::stripped
  }
}

proc tile_pin {tile name} {
  set iterm [[$::block findInst $tile] findITerm $name]
  if {$iterm eq "NULL"} { utl::error FLW 950 "No pin $tile/$name" }
  return $iterm
}

# SPINE AND LEG FLOPS
set spine {}
set leg {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} { continue }
  lassign [inst_xy $inst] x y
  if {$y > [um_to_dbu $::band_bottom]} {
    lappend spine [list $y $inst]
  } else {
    lappend leg [list $y $inst]
  }
}
set spine [lmap item [lsort -integer -decreasing -index 0 $spine] {lindex $item 1}]
set leg [lmap item [lsort -integer -decreasing -index 0 $leg] {lindex $item 1}]

# HEAD FLOPS
# Each chain's head is the leg flop nearest its scan_in pin, taken out of the leg before the bands.
set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} { utl::error FLW 956 "No port scan_in\[$chain\]" }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set best -1
  set best_distance 0
  set index 0
  foreach flop $leg {
    lassign [inst_xy $flop] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lappend heads [lindex $leg $best]
  set leg [lreplace $leg $best $best]
}
set count [expr {[llength $spine] + [llength $leg]}]
if {[llength $leg] < $chains} { utl::error FLW 951 "Only [llength $leg] scan flops in the leg" }

for {set chain 0} {$chain < $chains} {incr chain} {
  dict set segments $chain {}
}
set index 0
foreach flop $spine {
  dict lappend segments [expr {$index % $chains}] $flop
  incr index
}

# Leg bands are sized so that every chain holds the same number of the top's flops, give or take one.
# The northern band goes to scan_out[7], whose pin is the highest.
set first 0
for {set band 0} {$band < $chains} {incr band} {
  set chain [expr {$chains - 1 - $band}]
  set share [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set size [expr {$share - [llength [dict get $segments $chain]]}]
  set flops [lrange $leg $first [expr {$first + $size - 1}]]
  dict set segments $chain [concat [dict get $segments $chain] [serpentine $flops $column]]
  incr first $size
}
if {$first != [llength $leg]} { utl::error FLW 952 "Leg bands took $first of [llength $leg] flops" }

# STITCHING
set lockups 0
set ::stripped 0
set entries {}
for {set chain 0} {$chain < $chains} {incr chain} {
  # Port to the head flop to the first partition. The port's own buffer stays; buffers that earlier
  # repair strung after it are taken out.
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set entry $port_net
  set port_loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend port_loads $iterm }
  }
  if {[llength $port_loads] == 1} {
    set port_buffer [[lindex $port_loads 0] getInst]
    if {[string match "BUF*" [[$port_buffer getMaster] getName]]} {
      set entry [[$port_buffer findITerm Y] getNet]
      strip_buffers $entry
    }
  }
  set sink [tile_pin u_tile0 "scan_in\[$chain\]"]
  if {[$sink getNet] ne $entry} { utl::error FLW 957 "scan_in\[$chain\] does not reach u_tile0" }
  set head [lindex $heads $chain]
  set si [$head findITerm SI]
  $si disconnect
  $si connect $entry
  lappend entries $entry
  $sink disconnect
  $sink connect [[$head findITerm QN] getNet]

  # Partition to partition
  foreach from {u_tile0 u_tile1 u_tile2} to {u_tile1 u_tile2 u_tile3} {
    set source [[tile_pin $from "scan_out\[$chain\]"] getNet]
    set sink [tile_pin $to "scan_in\[$chain\]"]
    if {$source ne "NULL"} { strip_buffers $source }
    if {$source eq "NULL" || [$sink getNet] ne $source} {
      utl::error FLW 953 "$from scan_out\[$chain\] does not reach $to"
    }
    lassign [$sink getAvgXY] found x y
    set latch [add_lockup "scan_lockup_${to}_chain$chain" $x $y]
    [$latch findITerm D] connect $source
    set held [odb::dbNet_create $block "scan_lockup_${to}_chain${chain}_q"]
    [$latch findITerm Q] connect $held
    $sink disconnect
    $sink connect $held
    incr lockups
  }

  # Last partition to the top's segment
  set segment [dict get $segments $chain]
  set tile_out [tile_pin u_tile3 "scan_out\[$chain\]"]
  set port_net [$tile_out getNet]
  if {$port_net eq "NULL"} { utl::error FLW 954 "u_tile3 scan_out\[$chain\] is unconnected" }
  strip_buffers $port_net
  lassign [[[lindex $segment 0] findITerm SI] getAvgXY] found x y
  set latch [add_lockup "scan_lockup_top_chain$chain" $x $y]
  set entry [odb::dbNet_create $block "scan_lockup_top_chain${chain}_d"]
  $tile_out disconnect
  $tile_out connect $entry
  [$latch findITerm D] connect $entry
  set previous [odb::dbNet_create $block "scan_lockup_top_chain${chain}_q"]
  [$latch findITerm Q] connect $previous
  incr lockups

  foreach flop $segment {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The port's buffer, or the port itself, moves to the last flop.
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $previous
  }
  foreach bterm [$port_net getBTerms] {
    $bterm connect $previous
  }
  odb::dbNet_destroy $port_net
  puts [format "Scan chain %d: %d flops of the top, from (%.1f, %.1f) to (%.1f, %.1f) um" $chain \
    [llength $segment] {*}[lmap value [concat [inst_xy [lindex $segment 0]] [inst_xy [lindex $segment end]]] \
    {expr {double($value) / $dbu}}]]
}
puts "Scan stitch: [expr {$count + [llength $heads]}] flops of the top in $chains chains\
  ([llength $heads] heads, [llength $spine] in the spine), $lockups lockup latches,\
  $::stripped old buffers removed"

# CHAIN CHECK
# Every SI must now hang on another flop's QN or on a lockup latch, and each head's on its port.
set loose 0
foreach head $heads entry $entries {
  if {[[$head findITerm SI] getNet] ne $entry} { incr loose }
}
foreach flop [concat $spine $leg] {
  set net [[$flop findITerm SI] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] eq $flop} {
    incr loose
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if {![string match "SDFH*" $master] && ![string match "DLLx1*" $master]} { incr loose }
}
if {$loose > 0} { utl::error FLW 955 "$loose scan flops have an SI off the chains" }

global_connect
