set platform $::env(PLATFORM_DIR)
set out $::env(OUT_PREFIX)
set_thread_count $::env(THREADS)

read_db $::env(STAGE_DB)

# LIBRARIES
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                   OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# NETLIST
# Stitching leaves a port's old net under the port's name, which the netlist would rename and the
# SPEF would not, so such nets get a name of their own first.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$bterm getName]_stitched"
  }
}
write_verilog $out.v

# PARASITICS
# Wire values as the flow's timing uses them, so that estimates match the stage reports.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
switch -- $::env(PARASITICS) {
  extracted {
    # Routed wires are extracted as sign-off extracts them, by the open extractor from the DEF (flow/timing.tcl).
    write_def $out.def
    file delete -force $out.spef
    exec env DEF=$out.def SPEF=$out.spef PLATFORM_DIR=$platform THREADS=$::env(THREADS) EXTRA_LEFS=$::env(EXTRA_LEFS) \
      $::env(EXTRACT_TOOL) -exit -no_init [file join [file dirname [info script]] .. flow extract.tcl] \
      > $out.extract.log 2>@1
    file delete $out.def
  }
  global_routing {
    estimate_parasitics -global_routing -spef_file $out.spef
  }
  placement {
    estimate_parasitics -placement -spef_file $out.spef
  }
  default {
    error "export: unknown parasitics '$::env(PARASITICS)'"
  }
}
if {![file exists $out.spef] || [file size $out.spef] == 0} {
  error "export: no SPEF written to $out.spef"
}
puts "export: $::env(STAGE_DB) to $out.v and $out.spef ($::env(PARASITICS))"
