source flow/mimo_detector/setup.tcl

# TOP PINS
# Observations, factor loads, clock, reset and scan enter on the leg's west edge, listed from the top
# of the leg downwards. The LLR port sits on the notch's inner edge, beside the merge.
set west_groups {
  obs_ready obs_valid obs_first obs_cfg obs_data*
  clk rst_n
  fac_ready fac_valid fac_first fac_last fac_data*
  scan_en test_mode scan_in* scan_out*
}
set notch_groups {llr_ready llr_valid llr_first llr_data*}

proc ordered_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 901 "no top port matches $pattern"
    }
    lappend names {*}[lsort -dictionary -decreasing $matched]
  }
  return $names
}

# Pins go on every STEP-th M4 track downwards from TOP, with their outer end at EDGE.
proc place_column {names edge direction top step} {
  set layer [[ord::get_db_tech] findLayer M4]
  set tracks [lsort -integer -decreasing [[$::block findTrackGrid $layer] getGridY]]
  set length 0.240
  set x [expr {$edge + $direction * $length / 2}]
  set index 0
  while {[lindex $tracks $index] > [um_to_dbu $top]} {
    incr index
  }
  foreach name $names {
    set y [expr {double([lindex $tracks $index]) / $::dbu}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $length 0.024]
    incr index $step
  }
  return $y
}

set west_names [ordered_pins $west_groups]
set west_low [place_column $west_names 0 1 [expr {$::band_bottom - 2.0}] 20]

set notch_names [ordered_pins $notch_groups]
set notch_low [place_column $notch_names $::leg_right -1 [expr {$::band_bottom - 2.0}] 8]

if {[llength $west_names] + [llength $notch_names] != [llength [$::block getBTerms]]} {
  utl::error FLW 902 "the pin groups leave some of the [llength [$::block getBTerms]] top ports out"
}
puts [format "Pins: %d on the west edge down to y %.2f um, %d on the notch edge down to y %.2f um" \
  [llength $west_names] $west_low [llength $notch_names] $notch_low]
