# REVISION
# The revision that the metal sets, and the tie pair of each of its bits (%d is the bit).
set ::env(ECO_REVISION) 0x02
set ::env(ECO_REVISION_BITS) 8
set ::env(ECO_TIE_HIGH) {u_revision.u_tie_high_%d}
set ::env(ECO_TIE_LOW) {u_revision.u_tie_low_%d}

# SPARES
# Each net, then the spare cells that go onto it in series from its driver's side.
# The rehearsal's inverter pair goes onto the D input of u_core_config.lane_enable[0], whose driver
# stands 1 um from group spare_10_8. The core clock path from u_core_reset.reset_top_n through it has
# 410.8 ps of setup slack, and the ring crossing into it 724.5 ps under its maximum delay.
set ::env(ECO_SPARE_CHAINS) {
  _24906_ {spare_10_8_inv_0 spare_10_8_inv_1}
}
