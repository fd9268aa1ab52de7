set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set model view
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set view_lib $::env(HANDOFF_VIEWS)/det_tile_$corner.lib
file mkdir $out

foreach path [list $view_lib $::env(HANDOFF_TOP_NETLIST) $::env(HANDOFF_TOP_SPEF) $::env(HANDOFF_TOP_SDC)] {
  if {![file isfile $path] || [file size $path] == 0} { error "$path is missing or empty" }
}
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  error "HANDOFF_CORNER or HANDOFF_MODE not understood: $corner $mode"
}

# LIBRARIES OF ONE CORNER
# The partition is the view of the same corner. The kit's STA-1212 is silenced, as the platform does.
suppress_msg 1212
source flow/corner_libs.tcl
read_liberty $view_lib
set_cmd_units -time ps -capacitance fF

# NETLIST AND PARASITICS
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design -no_black_boxes mimo_detector
foreach tile $tiles {
  set instance [get_cells -quiet $tile]
  if {$instance eq "" || [get_property $instance ref_name] ne "det_tile" || [get_property $instance is_hierarchical]} {
    error "$tile is not an instance of the partition's view"
  }
}

sta::redirect_string_begin
set failed [catch {read_spef $::env(HANDOFF_TOP_SPEF)} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} { error $message }
if {[regexp -line {^Warning.*$} $text warning]} {
  error "read_spef $::env(HANDOFF_TOP_SPEF) does not match the netlist: $warning"
}

# CONSTRAINTS
# The port budgets of the top's SDC count from the mean clock arrival at its own registers.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_TOP_SDC)
set_propagated_clock [all_clocks]

# SLACK
proc time_ps {seconds} {
  if {abs($seconds) > 1.0} { return "" }
  return [format %.1f [sta::time_sta_ui $seconds]]
}
set wns [time_ps [sta::worst_slack_cmd max]]
set whs [time_ps [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/hold.rpt

source flow/handoff_port_slack.tcl

set summary [open $out/summary.txt w]
puts $summary "model view"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "view $view_lib"
foreach name {HANDOFF_TOP_NETLIST HANDOFF_TOP_SPEF HANDOFF_TOP_SDC} {
  puts $summary "[string tolower [string range $name 8 end]] $::env($name)"
}
puts $summary "wns_ps $wns"
puts $summary "whs_ps $whs"
puts $summary "ports_timed $ports_timed"
close $summary
puts "View timing $mode $corner: WNS $wns ps, worst hold $whs ps"
