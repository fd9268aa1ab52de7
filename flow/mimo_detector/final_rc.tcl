# UPPER MESH RESISTANCE
# The values are the extraction rules' for M8 and M9.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PARTITION POWER
# det_tile's Liberty views carry no power, so psm would draw nothing at the partitions' M6 pins. Each
# copy is given the power of the partition's own sign-off run, which the top's sign-off adds as well.
set power_record $::env(DET_TILE_POWER_RECORD)
if {![file readable $power_record]} {
  utl::error FLW 920 "partition power record $power_record is missing"
}
set partition_mw {}
set record [open $power_record]
foreach line [split [read $record] "\n"] {
  regexp {^det_tile,power_mw,([0-9.eE+-]+)\s*$} $line -> partition_mw
}
close $record
if {$partition_mw eq {} || $partition_mw <= 0} {
  utl::error FLW 921 "no partition power (det_tile,power_mw) in $power_record"
}

set analysis_scene [sta::cmd_scene]
set partitions 0
set partition_sta_w 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "det_tile"} {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw * 1e-3}]
  set partition_sta_w [expr {$partition_sta_w \
    + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $analysis_scene] 3]}]
  incr partitions
}

# psm adds a set power to the Liberty power in the currents, so a view with power would count twice.
if {$partition_sta_w > 0.0} {
  utl::error FLW 922 [format "det_tile's Liberty gives %.3f mW, which psm would add to the set power" \
    [expr {$partition_sta_w * 1e3}]]
}

# POWER CHECK
# A drop found without the partitions' current means nothing, so the analysis stops below the floor.
set design_w [lindex [sta::design_power $analysis_scene] 3]
set analysis_mw [expr {$design_w * 1e3 + $partitions * $partition_mw}]
puts [format "Drop analysis power: %.1f mW, %d partitions at %.2f mW and %.1f mW of the top's own cells" \
  $analysis_mw $partitions $partition_mw [expr {$design_w * 1e3}]]
if {$analysis_mw < $::env(IR_POWER_FLOOR_MW)} {
  utl::error FLW 923 [format "drop analysis power %.1f mW is below %s mW" $analysis_mw \
    $::env(IR_POWER_FLOOR_MW)]
}

# BUMP FEED POINTS
# The sign-off's feed points are read from its configuration and written as psm source files, one
# 1.6 um square on the M9 strap at each point.
set supply_volts [dict merge $::env(GND_NETS_VOLTAGES) $::env(PWR_NETS_VOLTAGES)]
set config [open $::env(IR_SOURCES_CONFIG)]
set feed_points [dict create]
set net {}
foreach line [split [read $config] "\n"] {
  if {[regexp {^sources\.(\w+)\s*=\s*\[} $line -> net]} {
    dict set feed_points $net {}
  } elseif {$net ne {} && [regexp {^\s*\["M9",\s*([-0-9.]+),\s*([-0-9.]+)\],?\s*$} $line -> x y]} {
    dict lappend feed_points $net [list $x $y]
  } elseif {$net ne {} && [string trim $line] eq "\]"} {
    set net {}
  } elseif {$net ne {}} {
    utl::error FLW 924 "unread line in the sources of $::env(IR_SOURCES_CONFIG): $line"
  }
}
close $config

file mkdir $::env(REPORTS_DIR)
dict for {net volts} $supply_volts {
  if {![dict exists $feed_points $net] || [llength [dict get $feed_points $net]] == 0} {
    utl::error FLW 925 "no feed points for $net in $::env(IR_SOURCES_CONFIG)"
  }
  set vsrc [open $::env(REPORTS_DIR)/ir_sources_$net.vsrc w]
  foreach point [dict get $feed_points $net] {
    puts $vsrc [format "%s, %s, 1.6, %s" {*}$point $volts]
  }
  close $vsrc
}

# The stock final report calls analyze_power_grid without sources, and psm then feeds the grid at a
# pattern of its own. The command is wrapped so that every call takes the bump files.
if {[info commands ::psm_analyze_power_grid] eq {}} {
  rename ::analyze_power_grid ::psm_analyze_power_grid
  proc ::analyze_power_grid {args} {
    set net [dict get $args -net]
    ::psm_analyze_power_grid {*}$args -vsrc $::env(REPORTS_DIR)/ir_sources_$net.vsrc
  }
}
