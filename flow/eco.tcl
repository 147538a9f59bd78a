source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl

set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "7_route"}]
read_db $build_dir/$source.odb
load_corners
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
extract_routed 9_eco.before
report_stage 9_eco.before
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]

# PORT BUFFERS
# Timing repair may take a port's own buffer out (the tile's rst_n and ring_rst_n lost theirs), and
# sign-off wants one at every port that switches, so each such port gets its buffer back here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || $net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  # Sign-off wants the buffer alone on the port's net.
  if {[llength $cells] == 0 || [lsearch -glob $cells TIE*] >= 0 || ([llength $cells] == 1 && [string match *BUF* [lindex $cells 0]])} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  lappend unbuffered [$bterm getName]
}
if {[llength $unbuffered]} {
  global_route -start_incremental
  foreach name $unbuffered {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name port_buffer -net_name port_net
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
}
puts "eco: [llength $unbuffered] port buffers put back ([join $unbuffered {, }])"

# A buffer put back costs its path up to 60 ps, so the paths are timed again on the new routes.
if {[llength $unbuffered]} {
  estimate_parasitics -global_routing
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco: setup %.1f ps, hold %.1f ps with the port buffers back" $setup $hold]
}

# REPAIR
# Cells change only where a check fails; the touched nets are routed again below.
# A level's ECO_SETUP_MARGIN keeps setup slack beyond the flow's own reading, where the level's sign-off
# read its paths worse.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
if {$setup < $setup_margin || $hold < $::env(HOLD_SLACK_MARGIN)} {
  global_route -start_incremental
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -few_cells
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
proc route_rounds {} {
  global report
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
}
route_rounds

# SECOND REPAIR
# With a setup margin, the paths are timed again on the extracted wires of the new routes, since
# the estimate on global routes read long wires shorter, and those under the margin are repaired once more,
# by cells that grow or gain speed alone, so that no other path loses what the first repair gave it.
if {$setup_margin > 0} {
  extract_routed 9_eco.repair
  set setup [sta::worst_slack -max]
  puts [format "eco: setup %.1f ps on extracted wires after the first repair" $setup]
  if {$setup < $setup_margin} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -few_cells -skip_size_down
    detailed_placement
    global_route -end_incremental -allow_congestion
    route_rounds
  }
}
finish_route
detailed_route -check_only -output_drc $build_dir/9_eco.drc.rpt

save_stage 9_eco
extract_routed 9_eco $build_dir/9_eco.def
report_stage 9_eco
