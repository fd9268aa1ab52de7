source flow/flat_timing.tcl
set model flat
source flow/handoff_port_slack.tcl
