# The tile's timing as its own flow sees it: the final layout on the partitions' views, both corners
# as scenes of one session (setup at SS, hold at FF), with the tile's signed-off functional constraints
# and none of the flow's margins. Writes the worst slack of each port group's pins
# (scripts/port_groups.tcl) for scripts/flow_margins.py. Run with the flow's environment (flow/flow.mk).
source flow/common.tcl
source $flow_dir/timing.tcl
set out $::env(OUT_DIR)
file mkdir $out

read_db $build_dir/$::env(FINAL_SOURCE).odb
load_corners
set ::clock_tree_built 1
# The signed-off constraints alone: the flow's margins are what this session measures.
unset -nocomplain ::env(FLOW_MARGINS)
load_timing
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

source [file join [file dirname [info script]] port_groups.tcl]
proc view_through {bank port leaf_pins} {
  return [get_pins $bank/$port]
}
set banks {}
foreach bank {u_bank_nw u_bank_sw u_bank_ne u_bank_se} {
  lappend banks $bank view_through
}
foreach check {max min} kind {setup hold} scene {ss ff} {
  port_group_slacks $out/groups_$kind.txt $check $banks $::env(BANK_BOUNDARY) $scene
  port_paths_report $out/paths_$kind.rpt $check $scene
  puts "view-timing: $kind at $scene, groups in $out/groups_$kind.txt"
}
