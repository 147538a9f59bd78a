set level $::env(LEVEL)
set out $::env(OUT)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# LAYOUT VIEWS
# Wire loads come from the technology's layers, not from the library's wire load model.
foreach lef $::env(LEFS) {
  read_lef $lef
}

# CELLS
# Every flop must have a scan twin for the swap after the floorplan: DFFHQNx1 to x3 map to
# SDFHx1 to x3, while DFFHQx4, the falling-edge flops and the set-reset flop have none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFL* DFFASRHQNx1_* DHL* DLL* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# SOURCES
read_rtl -top $level {*}$::env(SOURCES)
foreach box $::env(BOXES) {
  read_rtl -blackbox $box
}

# REGISTERS
# Registers keep their names, polarity and place in the RTL, also where they are constant or
# equal from reset on, so that the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# REVISION TIES
# The tile's tie pairs stay as the RTL places them, the open one of each pair included, and their
# outputs are not folded into the ring node as constants, so that a metal-only change can move a
# revision bit from one tie to the other.
if {$level eq "lock_tile"} {
  set ties [get_cells u_revision.u_tie_*]
  if {[llength $ties] != 16} {
    error "revision ties: [llength $ties] found, 16 expected"
  }
  set_dont_touch $ties
}

# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival, so the estimate keeps ideal clocks.
set_layout_estimate -figures {latency 0}
read_sdc -read_dir /opt/signoff $::env(SDC)
# Synthesis keeps no margin of its own, so it builds for a late derate above the layout's
# (1.10 against 1.05 by default) to leave room for placement and scan.
set_timing_derate -late $::env(LATE_DERATE) -cell_delay

# BUILD
synthesize -stages $::env(STAGES)

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_check_types > $out/synth_electrical.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/1_synth.v
