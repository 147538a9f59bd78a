source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/7_route.odb

# UPPER MESH
# The power grid stage's M8 and M9 straps (25 um pitch) are filled in here with M8 straps halfway between
# them and M9 straps on a 6.25 um pitch, so that a bump's pad covers two M9 straps of its rail. The grid
# generator leaves out the new M9 straps that would stand too close to the old ones, so each rail gets three
# M9 straps in every 25 um. Added at the power grid stage, the extra V7 arrays moved the placement and the
# top's global route (one run overflowed over the transaction partition, another left V6 cut spacing markers
# where an M8 strap met the partition's edge). M8 and M9 carry no signals, so the mesh is finished on the
# routed layout, where it moves no cell or wire. It comes ahead of the ECO, whose repair then times the M7
# wires under the M8 straps; added after it, the straps cost the request inputs another 2.2 ps.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -voltage_domains CORE -pins M9
add_pdn_stripe -grid mesh -layer M8 -width $::env(PDN_M8_WIDTH) -spacing 1.6 \
  -pitch $::env(PDN_M8_PITCH) -offset [expr {5.0 + $::env(PDN_M8_PITCH) / 2}]
add_pdn_stripe -grid mesh -layer M9 -width $::env(PDN_M9_WIDTH) -spacing 1.525 -pitch 6.25 -offset 5.0
add_pdn_connect -grid mesh -layers {M7 M8}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 7_route_mesh
