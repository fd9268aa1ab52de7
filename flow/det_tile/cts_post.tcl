# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM's clock pin joins the leaf net whose driver is nearest to it, so
# the SRAM is clocked with the registers around it.
set block [ord::get_db_block]

# The output pin driving a net, or "" for a port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A leaf of the free tree: driven by a buffer chain from the clock port with
# no clock gate on the way.
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![string match "BUF*" [$master getName]] && ![string match "CKINV*" [$master getName]]} { return 0 }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match "SDFH*" [[[$iterm getInst] getMaster] getName]]} { incr flops }
  }
  if {$flops == 0} { continue }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} { continue }
  if {[ungated $net]} { lappend leaves [list $net [$driver getInst]] }
}
puts "CTS: [llength $leaves] ungated leaf nets"
if {[llength $leaves] == 0} { utl::error FLW 942 "No leaf clock nets found" }

foreach entry $::det_tile_sram_clocks {
  lassign $entry name old_net
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_d 0
  foreach leaf $leaves {
    lassign $leaf net driver
    set loc [$driver getLocation]
    set d [expr {abs([lindex $loc 0] - $px) + abs([lindex $loc 1] - $py)}]
    if {$best eq "" || $d < $best_d} { set best $net; set best_d $d }
  }
  $pin connect $best
  puts [format "CTS: %s clock on %s, driver %.1f um away" $name [$best getName] [expr {double($best_d) / [$block getDbUnitsPerMicron]}]]
}

# OUTLYING REGISTERS
# The tree builder leaves a register that no cluster takes on an H-tree branch, as far from the
# branch's buffer as it lies. u_llr's first valid flop, the only free-running register among the
# LLR unit's gated ones, hung 86 um below its driver and saw 72 ps of clock slew at TT. Every register
# farther than 45 um from its driver gets a buffer of the leaf type of its own, halfway along, so it
# also gets the leaf depth of the registers around it. Clusters span at most 50 um, so no cluster's
# register is that far from its buffer.
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set limit [expr {45 * [$block getDbUnitsPerMicron]}]
set outliers {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} { continue }
  lassign [$driver getAvgXY] found dx dy
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match "SDFH*" [[[$iterm getInst] getMaster] getName]]} { continue }
    lassign [$iterm getAvgXY] found px py
    if {abs($px - $dx) + abs($py - $dy) > $limit} { lappend outliers [list $net $iterm $dx $dy $px $py] }
  }
}
set count 0
foreach entry $outliers {
  lassign $entry net iterm dx dy px py
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_outlier_$count]
  set leaf [odb::dbNet_create $block clknet_outlier_$count]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  $iterm disconnect
  $iterm connect $leaf
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation [expr {($dx + $px) / 2}] [expr {($dy + $py) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "CTS: %s clock on its own buffer, %.1f um from %s" [[$iterm getInst] getName] \
    [expr {(abs($px - $dx) + abs($py - $dy)) / double([$block getDbUnitsPerMicron])}] [$net getName]]
  incr count
}
puts "CTS: $count outlying registers"

# TIMING REPAIR AGAINST THE BUILT TREE
# The port budgets are set against the mean clock arrival, so the SDC is read
# again once the tree exists.
set ::clock_tree_built 1
source $::env(DET_TILE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -min
