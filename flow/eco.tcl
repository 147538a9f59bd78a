source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl

set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "7_route"}]
read_db $build_dir/$source.odb
load_corners
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $rules
report_stage 9_eco.before
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]

# REPAIR
# Cells change only where a check fails; the touched nets are routed again below.
if {$setup < 0 || $hold < $::env(HOLD_SLACK_MARGIN)} {
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0 -few_cells
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
  detailed_placement
  global_route -end_incremental -allow_congestion
}

# ROUTE
# The router goes on from the wires that stand. Where markers stay, the wires of the nets that
# they name are taken out and routed again, and so are those of nets on a pin without an access
# point (DRT-1231), where the router stops.
proc marker_nets {report} {
  set names {}
  if {[file exists $report]} {
    foreach {- line} [regexp -all -inline -line {srcs: (.*)$} [exec cat $report]] {
      foreach source $line {
        if {[string match net:* $source] && ![string match net:VDD $source] && ![string match net:VSS $source]} {
          lappend names [string range $source 4 end]
        }
      }
    }
  }
  return [lsort -unique $names]
}
proc rip_up {names} {
  global block
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
}
set report $build_dir/9_eco.drc.rpt
for {set round 1} {$round <= $::env(ECO_ROUTE_ROUNDS)} {incr round} {
  if {[catch {detailed_route -output_drc $report -verbose 1} message]} {
    if {![regexp {DRT-1231} $message]} {
      error $message
    }
    rip_up [lmap {- name} [regexp -all -inline {net (\S+)} $message] {set name}]
    continue
  }
  set names [marker_nets $report]
  puts "eco: round $round leaves markers on [llength $names] nets"
  if {![llength $names]} {
    break
  }
  rip_up $names
}
finish_route
detailed_route -check_only -output_drc $build_dir/9_eco.drc.rpt

save_stage 9_eco
extract_parasitics -for_timing -ext_model_file $rules
report_stage 9_eco
