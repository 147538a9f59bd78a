# CROSSTALK REPAIR
# The place-and-route program's repair also buffers nets over hardened blocks and into their pins
# against crosstalk, beyond every slew, capacitance and fanout limit. A level whose settings give
# CROSSTALK_REPAIR 0 turns that off; the limits are still repaired.
if {[info exists ::env(CROSSTALK_REPAIR)] && !$::env(CROSSTALK_REPAIR)} {
  set_signoff_parts -noise_cures 0
}
