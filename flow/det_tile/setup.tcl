source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# LIBRARIES OF ONE CORNER
# Sessions of the project's own load one corner, so that every figure and
# view belongs to exactly that corner.
set corner [expr {[info exists ::env(DET_TILE_CORNER)] ? $::env(DET_TILE_CORNER) : "SS"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach file [list \
    AO_${flavour}_${corner}_nldm_211120.lib.gz \
    INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
    OA_${flavour}_${corner}_nldm_211120.lib.gz \
    SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
    SEQ_${flavour}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# DATABASE
read_db $::env(DET_TILE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
