source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# LIBRARIES
set corner [expr {[info exists ::env(DET_TILE_CORNER)] ? $::env(DET_TILE_CORNER) : "SS"}]
source flow/corner_libs.tcl

# DATABASE
read_db $::env(DET_TILE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
