# SCAN FLOP SWAP
# The flow's scan_replace does not work on this kit, so every DFFHQN is
# replaced here by the SDFH of the same size and flavour. The new flop keeps
# the instance name, CLK, D and QN. SE goes to scan_en, and SI is tied low
# until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_tie [odb::dbNet_create $block scan_tie_low]
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie [odb::dbInst_create $block $tie_master scan_tie_cell]
[$tie findITerm $tie_port] connect $scan_tie

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan flop for $master_name ([$inst getName])"
  }

  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_tie
  incr swapped
}

# The shared tie net is split into one tie cell per flop, placed beside it.
set tie_library [get_name [get_property [lindex [get_lib_cells [$tie_master getName]] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_library/[$tie_master getName]/$tie_port

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "Scan swap: $swapped flops replaced by SDFH, $plain plain flops left"
if {$plain > 0} {
  utl::error FLW 902 "$plain flops have no scan twin"
}
