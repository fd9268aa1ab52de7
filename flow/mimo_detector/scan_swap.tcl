# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same size and flavour, under the same instance name, with CLK,
# D and QN kept and SE on scan_en. Each SI waits on its own flop's QN until place_scan.tcl stitches the
# chains, which needs no tie cells. The synchronizer's flops have an asynchronous reset and no scan
# twin, so they stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 920 "No scan flop for $master_name ([$inst getName])"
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
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_qn"]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFFHQN}]]
puts "Scan swap: $swapped flops replaced by SDFH, $plain plain flops left"
if {$plain > 0} {
  utl::error FLW 921 "$plain flops have no scan twin"
}
