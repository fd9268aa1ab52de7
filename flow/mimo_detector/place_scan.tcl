source flow/mimo_detector/setup.tcl

# SCAN CHAINS BY LOCATION
# Chain k runs from scan_in[k] through the RTL's entry register, u_tile0 to u_tile3 with the RTL's
# lockup latches between them, the latch after u_tile3, and then the top's own segment to scan_out[k].
# The entry register and each latch are moved beside the pin that they serve, which leaves the long
# wires between registers and the half cycle after each latch short. The entry register's SI takes
# scan_in too, so that it passes the chain's bit in both modes.
#
# The segment first takes the spine's flops from north to south, dealt to the chains in turn, then whole
# clock-gated groups of the leg (the merge's entries), and last one band of the leg's ungated flops per
# chain from north to south, each crossed from east to west in columns. Only a link between two clock
# domains (a gate, or a tap of cts_pre.tcl) needs hold buffers: its clocks part near the root, and the
# timing derates apply to both branches. Run 9 dealt the leg by bands alone, and 2,429 of its 4,192
# links crossed domains, with 2,376 hold buffers at the tree against 1 on the others. The scan_out pins
# sit together on the leg's west edge. SDFH has only QN, so every chain inverts at each flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set column [expr {int(6.0 * $dbu)}]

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

# The clock domain of a flop: the clock gate that drives its clock pin, or else the tap that
# cts_pre.tcl gives its place.
proc clock_domain {flop} {
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  lassign [inst_xy $flop] x y
  if {$y >= [um_to_dbu $::far_bottom]} { return far }
  if {$y >= [um_to_dbu $::band_bottom]} { return near }
  return [expr {$x < [um_to_dbu [expr {$::margin_x + 40.0}]] ? "west" : "leg"}]
}

# An instance of the RTL found by its name without escapes, which must match exactly one.
proc find_one {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { utl::error FLW 958 "[llength $found] instances match $pattern" }
  return [lindex $found 0]
}

# The lockup latch that a partition's scan_out net feeds, found by its D pin, since synthesis names the
# last latch of a chain after the port that it drives.
proc lockup_on {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match "DLL*" [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Moves a lockup latch beside the point (x, y), clamped into the spine's rows.
proc place_lockup {latch x y} {
  set halo [um_to_dbu $::env(PARTITION_HALO_X)]
  set left [expr {[um_to_dbu $::spine_left] + $halo}]
  set right [expr {[um_to_dbu $::spine_right] - $halo - [[$latch getMaster] getWidth]}]
  $latch setLocation [expr {min(max($x, $left), $right)}] $y
  $latch setPlacementStatus PLACED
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
  if {[string match "scan_entry*" [string map {\\ {}} [$inst getName]]]} { continue }
  lassign [inst_xy $inst] x y
  if {$y > [um_to_dbu $::band_bottom]} {
    lappend spine [list $y $inst]
  } else {
    lappend leg [list $y $inst]
  }
}
set spine [lmap item [lsort -integer -decreasing -index 0 $spine] {lindex $item 1}]
set leg [lmap item [lsort -integer -decreasing -index 0 $leg] {lindex $item 1}]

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

# Gated groups, largest first, each to the chain that holds the fewest flops so far
set gated [dict create]
set ungated {}
foreach flop $leg {
  set domain [clock_domain $flop]
  if {$domain in {west leg}} {
    lappend ungated $flop
  } else {
    dict lappend gated $domain $flop
  }
}
set groups [lsort -integer -decreasing -index 1 [lmap {domain flops} $gated {list $domain [llength $flops]}]]
foreach group $groups {
  set domain [lindex $group 0]
  set chain 0
  for {set other 1} {$other < $chains} {incr other} {
    if {[llength [dict get $segments $other]] < [llength [dict get $segments $chain]]} { set chain $other }
  }
  dict set segments $chain [concat [dict get $segments $chain] [serpentine [dict get $gated $domain] $column]]
}

# Bands of the ungated flops are sized so that every chain holds the same number of the top's flops,
# give or take one. The northern band goes to scan_out[7], whose pin is the highest. The west tap's port
# registers come last in each band, since the columns run from east to west.
set first 0
for {set band 0} {$band < $chains} {incr band} {
  set chain [expr {$chains - 1 - $band}]
  set share [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set size [expr {$share - [llength [dict get $segments $chain]]}]
  if {$size < 1} { utl::error FLW 956 "Chain $chain is full before its band of the leg" }
  set flops [lrange $ungated $first [expr {$first + $size - 1}]]
  dict set segments $chain [concat [dict get $segments $chain] [serpentine $flops $column]]
  incr first $size
}
if {$first != [llength $ungated]} { utl::error FLW 952 "Leg bands took $first of [llength $ungated] flops" }

# STITCHING
set lockups 0
set ::stripped 0
set entries {}
set row [um_to_dbu $::y_grid]
for {set chain 0} {$chain < $chains} {incr chain} {
  # Entry register beside the scan_in pin
  set entry [find_one "scan_entry?$chain?*"]
  set data [[$entry findITerm D] getNet]
  set si [$entry findITerm SI]
  $si disconnect
  $si connect $data
  lappend entries $entry
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found pin_x pin_y
  $entry setLocation [um_to_dbu [expr {$::margin_x + 2.16}]] [expr {($pin_y / $row) * $row}]
  $entry setPlacementStatus PLACED
  set out [[$entry findITerm QN] getNet]
  strip_buffers $out

  # Partition to partition, and the last partition to the top's segment
  set segment [dict get $segments $chain]
  foreach from {u_tile0 u_tile1 u_tile2 u_tile3} to {u_tile1 u_tile2 u_tile3 top} {
    set source [[tile_pin $from "scan_out\[$chain\]"] getNet]
    if {$source eq "NULL"} { utl::error FLW 954 "$from scan_out\[$chain\] is unconnected" }
    strip_buffers $source
    set latch [lockup_on $source]
    if {$latch eq ""} { utl::error FLW 953 "$from scan_out\[$chain\] reaches no lockup latch" }
    if {$to eq "top"} {
      lassign [[[lindex $segment 0] findITerm SI] getAvgXY] found x y
    } else {
      set sink [tile_pin $to "scan_in\[$chain\]"]
      lassign [$sink getAvgXY] found x y
    }
    set held [[$latch findITerm Q] getNet]
    strip_buffers $held
    if {$to ne "top" && [$sink getNet] ne $held} { utl::error FLW 959 "[$latch getName] does not reach $to" }
    place_lockup $latch $x $y
    incr lockups
  }

  # The latch's loads, the scan_out port's buffer, move to the segment's last flop.
  set port_loads {}
  foreach iterm [$held getITerms] {
    if {[$iterm isInputSignal]} { lappend port_loads $iterm }
  }
  set previous $held
  foreach flop $segment {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  foreach iterm $port_loads {
    $iterm disconnect
    $iterm connect $previous
  }
  foreach bterm [$held getBTerms] {
    $bterm connect $previous
  }
  puts [format "Scan chain %d: %d flops of the top, from (%.1f, %.1f) to (%.1f, %.1f) um" $chain \
    [llength $segment] {*}[lmap value [concat [inst_xy [lindex $segment 0]] [inst_xy [lindex $segment end]]] \
    {expr {double($value) / $dbu}}]]
}
puts "Scan stitch: $count flops of the top in $chains chains ([llength $spine] in the spine,\
  [dict size $gated] gated groups), [llength $entries] entry registers and $lockups lockup latches placed,\
  $::stripped old buffers removed"

# CHAIN CHECK
# Every SI must now hang on another flop's QN or on a lockup latch, and each entry register's on its D.
set loose 0
foreach entry $entries {
  if {[[$entry findITerm SI] getNet] ne [[$entry findITerm D] getNet]} { incr loose }
}
foreach flop [concat $spine $leg] {
  set net [[$flop findITerm SI] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] eq $flop} {
    incr loose
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if {![string match "SDFH*" $master] && ![string match "DLL*" $master]} { incr loose }
}
if {$loose > 0} { utl::error FLW 955 "$loose scan flops have an SI off the chains" }

global_connect
