source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
source $::env(ECO_SETTINGS)

# The source database is only read. Everything is written to LEVEL_BUILD, the ECO's own folder.
read_db $::env(ECO_SOURCE)
load_corners
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layers $adjustment
}

proc time_layout {name} {
  extract_routed $name
  report_stage $name
}

proc report_spare_paths {name} {
  global build_dir
  set reports $build_dir/$name.spare
  file delete -force $reports.setup.rpt $reports.hold.rpt
  foreach {net_name cells} $::env(ECO_SPARE_CHAINS) {
    set net [get_nets $net_name]
    report_checks -through $net -path_delay max -scenes ss -format full_clock_expanded >> $reports.setup.rpt
    report_checks -through $net -path_delay min -scenes ff -format full_clock_expanded >> $reports.hold.rpt
    # One path for each path group, such as the clock's and a crossing's maximum delay.
    foreach {check delay scene} {setup max ss hold min ff} {
      foreach path [find_timing_paths -through $net -path_delay $delay -scenes $scene] {
        puts [format "eco: %s, %s through %s from %s: %.1f ps" $name $check $net_name \
          [get_full_name [get_property $path startpoint]] [get_property $path slack]]
      }
    }
  }
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc signal_pin {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "eco: [$inst getName] has [llength $found] signal pins of direction $direction, not one"
  }
  return [lindex $found 0]
}

# The revision ties and the spares are dont_touch, which refuses any new connection. The flag is
# lifted for the edit alone and set again after it.
proc release_held {objects} {
  set held {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  return $held
}

proc restore_held {held} {
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# TIMING BEFORE
time_layout eco_before
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
report_spare_paths eco_before

# REVISION READ FROM THE TIES
# Exactly one tie of each pair drives the bit's net.
set pairs {}
set revision 0
for {set bit 0} {$bit < $::env(ECO_REVISION_BITS)} {incr bit} {
  set high [find_inst [format $::env(ECO_TIE_HIGH) $bit]]
  set low [find_inst [format $::env(ECO_TIE_LOW) $bit]]
  if {![string match TIEHI* [[$high getMaster] getName]] || ![string match TIELO* [[$low getMaster] getName]]} {
    error "eco: revision bit $bit is not a tie-high and tie-low pair"
  }
  set high_net [[signal_pin $high OUTPUT] getNet]
  set low_net [[signal_pin $low OUTPUT] getNet]
  if {($high_net eq "NULL") == ($low_net eq "NULL")} {
    error "eco: revision bit $bit has both or neither of its ties connected"
  }
  if {$high_net ne "NULL"} {
    set revision [expr {$revision | (1 << $bit)}]
  }
  lappend pairs $bit $high $low
}
puts [format "eco: the layout's ties give revision 0x%02x" $revision]
if {![string is integer -strict $::env(CANDIDATE_REVISION)]} {
  error "eco: no revision of the candidate's RTL to compare with ('$::env(CANDIDATE_REVISION)')"
}
if {$revision != $::env(CANDIDATE_REVISION)} {
  error [format "eco: the ties give revision 0x%02x, the candidate's RTL %s" $revision $::env(CANDIDATE_REVISION)]
}

# EDITS
global_route -start_incremental
set touched {}
set edits {}
set target [expr {$::env(ECO_REVISION)}]
foreach {bit high low} $pairs {
  set want [expr {($target >> $bit) & 1}]
  if {$want == (($revision >> $bit) & 1)} {
    continue
  }
  if {$want} {
    set from [signal_pin $low OUTPUT]
    set to [signal_pin $high OUTPUT]
  } else {
    set from [signal_pin $high OUTPUT]
    set to [signal_pin $low OUTPUT]
  }
  set net [$from getNet]
  set held [release_held [list $net [$from getInst] [$to getInst]]]
  $from disconnect
  $to connect $net
  restore_held $held
  lappend touched $net
  lappend edits "revision bit $bit: net [$net getName] from [[$from getInst] getName] to [[$to getInst] getName]"
}

# Every load of the net moves to the end of the chain. A chain must keep the net's polarity, and its
# spares must have free outputs; their inputs leave their tie nets.
set spare_count 0
foreach {net_name cells} $::env(ECO_SPARE_CHAINS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  if {[llength [$net getBTerms]]} {
    error "eco: net $net_name reaches a port"
  }
  set inverters [llength [lsearch -all [lmap cell $cells {[[find_inst $cell] getMaster] getName}] INV*]]
  if {$inverters % 2} {
    error "eco: the chain on $net_name inverts"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set source $net
  set held [release_held [list $net]]
  foreach cell $cells {
    set inst [find_inst $cell]
    set input [signal_pin $inst INPUT]
    set output [signal_pin $inst OUTPUT]
    if {[$output getNet] ne "NULL"} {
      error "eco: spare $cell drives [[$output getNet] getName]"
    }
    set tie [$input getNet]
    lappend held {*}[release_held [list $inst $tie]]
    if {$tie ne "NULL"} {
      $input disconnect
      lappend touched $tie
    }
    $input connect $source
    incr spare_count
    set source [odb::dbNet_create $block eco_spare_net_$spare_count]
    $output connect $source
    lappend touched $source
  }
  foreach load $loads {
    lappend held {*}[release_held [list [$load getInst]]]
    $load disconnect
    $load connect $source
  }
  restore_held $held
  lappend touched $net
  lappend edits "net $net_name: [llength $loads] loads moved behind [join $cells { and }]"
}
if {![llength $edits]} {
  error "eco: the settings ask for no edit"
}
foreach edit $edits {
  puts "eco: $edit"
}

# REROUTE
# Only the nets whose pins changed lose their wires. Where the router stops at a pin without an
# access point (DRT-1231), or leaves markers, the nets that it names are routed again as well.
proc rip_up {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
rip_up $touched
global_route -end_incremental -allow_congestion
set rerouted [lmap net $touched {$net getName}]

set report $build_dir/eco.drc.rpt
set markers -1
for {set round 1} {$round <= $::env(ECO_ROUTE_ROUNDS)} {incr round} {
  file delete -force $report
  if {[catch {detailed_route -output_drc $report -verbose 1} message]} {
    if {![regexp {DRT-1231} $message]} {
      error $message
    }
    set names [lsort -unique [lmap {- name} [regexp -all -inline {net (\S+)} $message] {set name}]]
  } else {
    set text [expr {[file exists $report] ? [exec cat $report] : ""}]
    set markers [llength [regexp -all -inline {violation type:} $text]]
    puts "eco: round $round leaves $markers routing markers"
    if {$markers == 0} {
      break
    }
    set names {}
    foreach {- line} [regexp -all -inline -line {srcs: (.*)$} $text] {
      foreach item $line {
        if {[string match net:* $item] && $item ni {net:VDD net:VSS}} {
          lappend names [string range $item 4 end]
        }
      }
    }
    set names [lsort -unique $names]
  }
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  puts "eco: round $round routes [llength $nets] more nets again: [join $names {, }]"
  global_route -start_incremental
  rip_up $nets
  global_route -end_incremental -allow_congestion
  lappend rerouted {*}$names
}
set rerouted [lsort -unique $rerouted]
set out [open $build_dir/eco_rerouted_nets.txt w]
puts $out [join $rerouted "\n"]
close $out
puts "eco: [llength $rerouted] nets rerouted: [join $rerouted {, }]"

# OUTPUTS
save_stage 8_final
write_verilog $build_dir/8_final.v
write_sdc $build_dir/8_final.sdc

# TIMING AFTER
time_layout 8_final
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
report_spare_paths 8_final
puts [format "eco: setup %.1f ps before, %.1f ps after; hold %.1f ps before, %.1f ps after" \
  $setup_before $setup_after $hold_before $hold_after]

if {$markers != 0} {
  error "eco: routing markers remain in $report"
}
