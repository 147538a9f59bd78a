# REVISION
# The revision that the metal sets, and the tie pair of each of its bits (%d is the bit).
set ::env(ECO_REVISION) 0x02
set ::env(ECO_REVISION_BITS) 8
set ::env(ECO_TIE_HIGH) {u_revision.u_tie_high_%d}
set ::env(ECO_TIE_LOW) {u_revision.u_tie_low_%d}

# SPARES
# Each net, then the spare cells that go onto it in series from its driver's side.
# The rehearsal's inverter pair goes onto the D input of u_core_config.lane_enable[0] (net7223, from
# rebuffer7223), whose driver stands 19 um from group spare_8_6; the ring's paths into that register
# have over 300 ps under their maximum delay.
set ::env(ECO_SPARE_CHAINS) {
  net7223 {spare_8_6_inv_0 spare_8_6_inv_1}
}
