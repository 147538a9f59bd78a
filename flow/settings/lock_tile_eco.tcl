# REVISION
# The revision that the metal sets, and the tie pair of each of its bits (%d is the bit).
set ::env(ECO_REVISION) 0x02
set ::env(ECO_REVISION_BITS) 8
set ::env(ECO_TIE_HIGH) {u_revision.u_tie_high_%d}
set ::env(ECO_TIE_LOW) {u_revision.u_tie_low_%d}

# SPARES
# Each net, then the spare cells that go onto it in series from its driver's side.
set ::env(ECO_SPARE_CHAINS) {
}
