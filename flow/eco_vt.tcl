source $::env(SCRIPTS_DIR)/load.tcl
set input $::env(ECO_INPUT)
load_design $input.odb $input.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# EXTRACTED PARASITICS AND BUDGETS AT THE TREE
# The parasitics come first, so that the port budgets count from the register the sign-off picks.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

# LAUNCH REGISTERS TO SLVT
# Registers whose output the repair cannot rebuffer are swapped to the SLVT
# twin of the same size. The twin has the same footprint and pins, so no wire
# changes and the extracted parasitics stay valid. A swap that costs hold
# below the margin is undone.
set margin $::env(ECO_SETUP_MARGIN)
set hold_margin 10
set swapped 0
for {set round 0} {$round < 4} {incr round} {
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $margin] {
    set start [get_full_name [get_property $path startpoint]]
    # A path from an input port has no launch register to swap.
    if {[string first "/" $start] < 0} { continue }
    set name [regsub {/[^/]+$} $start ""]
    if {$name ni $names} { lappend names $name }
  }
  set changed 0
  foreach name $names {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH[^_]*)_ASAP7_75t_[RL]$} $master -> base]} { continue }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} { continue }
    set hold_before [sta::worst_slack_cmd min]
    $inst swapMaster $twin
    if {[sta::worst_slack_cmd min] < min($hold_before, [sta::time_ui_sta $hold_margin])} {
      $inst swapMaster [$db findMaster $master]
      puts "ECO: $name kept at $master (hold)"
      continue
    }
    puts "ECO: $name $master -> ${base}_ASAP7_75t_SL"
    incr swapped
    incr changed
  }
  if {$changed == 0} { break }
}
puts "ECO: $swapped registers swapped to SLVT"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
