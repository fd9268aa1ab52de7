# PLACED TIMING
# Setup at the slow corner and hold at the fast one, with placement parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/mimo_detector_place_timing.rpt
set channel [open $report w]
foreach {corner check} {slow max fast min} {
  puts $channel "CORNER $corner [expr {$check eq "max" ? "setup" : "hold"}]"
  puts $channel "worst slack [format %.1f [worst_slack -corner $corner -$check]] ps"
  puts $channel "total negative slack [format %.1f [total_negative_slack -corner $corner -$check]] ps"
}
close $channel
report_checks -corner slow -path_delay max -group_path_count 10 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Timing report: $report"
