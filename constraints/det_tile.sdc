source constraints/det_tile_budgets.sdc
source constraints/det_tile_clock.sdc

# SCAN CONTROLS
# No case analysis here: the flow leaves scan_en and test_mode free, so that
# hold on the shift paths behind the clock gates is timed and repaired too.

source constraints/det_tile_ports.sdc

# scan_en switches only under the 10 ns test clock, where the sign-off's shift
# mode times its setup, and test_mode stays at one value through a test. So
# their setup is not timed at 941 ps here, and their hold checks stay. The
# timing views keep scan_en's setup arcs for the top's shift mode.
if {![info exists ::timing_view] || !$::timing_view} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# scan_in feeds only the chains' first scan inputs, which the function never
# reads (see det_tile_func.sdc). Its setup at 941 ps is left to the shift mode,
# and its hold check stays, so that hold against the early arrival is repaired.
set_false_path -setup -from [get_ports {scan_in[*]}]
