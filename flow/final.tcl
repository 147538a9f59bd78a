source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl

read_db $build_dir/$::env(FINAL_SOURCE).odb
load_corners
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# NET NAMES
# A partition's scan output keeps the net name of the tile's scan output port that synthesis gave it,
# while the port itself sits on another net. A reader that joins nets by name then shorts the two, so
# such a net is renamed.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename [regsub {^([^\[]+)} $name {\1_inside}]
    incr renamed
  }
}
puts "final: $renamed nets renamed off a port's name"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ROUTING CHECK
# The report lists each marker left; the stage fails on any.
detailed_route -check_only -output_drc $build_dir/8_final.drc.rpt
set markers 0
if {[file exists $build_dir/8_final.drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type:} [exec cat $build_dir/8_final.drc.rpt]]]
}
puts "final: $markers routing markers"

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
save_stage 8_final
write_verilog $build_dir/8_final.v
write_sdc $build_dir/8_final.sdc

# TIMING
extract_routed 8_final $build_dir/8_final.def
report_stage 8_final

if {$markers > 0} {
  error "final: $markers routing markers in $build_dir/8_final.drc.rpt"
}
