# LIBRARIES OF ONE CORNER
# A session of the project's own loads the corner named in $corner only, so
# that every figure and view belongs to exactly that corner.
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
