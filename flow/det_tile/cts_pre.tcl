# CLOCK WIRES AND SRAM CLOCK PINS
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5
# and above. The SRAMs' clock pins leave the clock net here, so the tree
# builder does not give them a macro tree of their own; cts_post.tcl hangs
# each on the register tree beside it.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set ::det_tile_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} { continue }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} { utl::error FLW 941 "[$inst getName] has no clock" }
  lappend ::det_tile_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "CTS: [llength $::det_tile_sram_clocks] SRAM clock pins held off the tree"
