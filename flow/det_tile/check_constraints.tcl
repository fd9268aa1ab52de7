source flow/det_tile/setup.tcl
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every warning while the SDC is read counts as an error, so that a port,
# pin or cell name that matches nothing stops CI.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING (STA|ORD|ODB)-[0-9]+} $line]} {
    lappend failures "sdc: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -multiple_clock -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [split [string trim $setup_log] "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 39] {
    puts "FAIL $failure"
  }
  puts "CHECK CONSTRAINTS FAIL: [llength $failures] problems with $::env(CHECK_SDC)"
  exit 1
}
puts "CHECK CONSTRAINTS PASS: $::env(CHECK_SDC)"
