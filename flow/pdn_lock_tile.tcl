# UPPER GRID
# M7 straps join the partitions' M6 supply pins, and an M8 and M9 mesh carries the bumps. The deck
# wants V6 cuts 45 nm apart, so the M6 to M7 arrays get a wider cut pitch; M8 to M9 likewise.
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing 0.288 \
  -pitch $::env(PDN_M7_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -spacing 1.6 \
  -pitch $::env(PDN_M8_PITCH) -offset 5.0
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -spacing 1.6 \
  -pitch $::env(PDN_M9_PITCH) -offset 5.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {lock_bank txn_table} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid partitions -layer M7 -width $::env(PDN_M7_WIDTH) -spacing 0.288 \
  -pitch $::env(PDN_M7_PITCH) -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}
