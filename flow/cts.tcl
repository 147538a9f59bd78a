source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl

read_db $build_dir/5_place.odb
load_corners
load_timing
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(PRE_CTS_TCL)]} {
  source $flow_dir/$::env(PRE_CTS_TCL)
}

# PORT BUFFERS
# Every port that switches meets a buffer of its own. Repair after placement takes some of them
# out, so ports that reach logic directly get one again here.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in $clock_nets} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] == 0 || [lsearch -glob $cells TIE*] >= 0} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set buffered [expr {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]}]
  } else {
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_name port_buffer -net_name port_net
    incr port_buffers
  }
}
puts "ports: $port_buffers buffers added"

# The repairs after the tree took up to 118 of these buffers out again at the tile, and the ECO's putting them
# back cost the request inputs 144 ps that its repair could not win back. Each port's own buffer is therefore
# kept from repair; the nets beyond it stay free.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in $clock_nets} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) || ([$bterm getIoType] ne "INPUT" && [$iterm isOutputSignal])} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "ports: $kept port buffers kept from repair"
detailed_placement

# CLOCK TREE
# The buffers are held to one strong cell, and the skew bound keeps the builder from spending
# skew on data paths.
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
detailed_placement

# PORT BUDGETS
# The budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 6_cts.tree

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 6_cts
report_stage 6_cts
