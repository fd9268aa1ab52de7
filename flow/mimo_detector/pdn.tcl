# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# STANDARD CELL GRID AND MAIN MESH
# M1 and M2 rails follow the leg's and the spine's rows, with M5 and M6 straps over them. M7 straps
# run over the whole L and reach down to the partitions' M6 pins. M8 and M9 form the main mesh.
define_pdn_grid -name {top} -voltage_domains {CORE}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.544} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {1.6} -pitch {21.6} -offset {4.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {1.6} -pitch {21.6} -offset {4.0}

add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
# Default V6 arrays break the deck's cut spacing: cuts 78 nm apart
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M7 M8}
# Default V8 arrays break the layout's wire check: cuts 114 nm apart
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION PINS
# Each det_tile copy is joined from the M7 straps that pass over it to its M6 supply pins.
define_pdn_grid -macro -cells {det_tile} -name {partition} -voltage_domains {CORE} \
  -halo [list $::env(PARTITION_HALO_X) $::env(PARTITION_HALO_Y) $::env(PARTITION_HALO_X) $::env(PARTITION_HALO_Y)]
add_pdn_connect -grid {partition} -layers {M6 M7} -cut_pitch {0.078 0.078}
