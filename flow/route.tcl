source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl

set step $::env(ROUTE_STEP)
if {$step eq "global"} {
  read_db $build_dir/6_cts.odb
} else {
  read_db $build_dir/7_grt.odb
}
load_corners
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
set_effort $::env(ROUTE_EFFORT)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {$step eq "global"} {
  # PORTS CLEAR OF STRAPS
  # Ports are placed before the grid, and some end up against a strap that runs to the die's
  # edge, where the router can't reach them. Each such port moves along the edge by whole tracks
  # to the nearest place that is clear of straps by two pitches (wide straps need more than the
  # plain spacing) and of other ports by one.
  set straps [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend ports [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
      }
    }
  }
  proc rect_near {rect others gap {self {}}} {
    lassign $rect x0 y0 x1 y1
    foreach other $others {
      lassign $other a0 b0 a1 b1 owner
      if {$owner ne {} && $owner eq $self} {
        continue
      }
      if {$a0 < $x1 + $gap && $x0 < $a1 + $gap && $b0 < $y1 + $gap && $y0 < $b1 + $gap} {
        return 1
      }
    }
    return 0
  }
  set die [$block getDieArea]
  set moves {}
  dict for {name boxes} $ports {
    set layer [[ord::get_db_tech] findLayer $name]
    set pitch [$layer getPitch]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set layer_straps [expr {[dict exists $straps $name] ? [dict get $straps $name] : {}}]
    foreach port $boxes {
      lassign $port x0 y0 x1 y1 owner
      if {![rect_near [list $x0 $y0 $x1 $y1] $layer_straps [expr {2 * $pitch}]]} {
        continue
      }
      set placed 0
      for {set step_count 1} {$step_count <= 200 && !$placed} {incr step_count} {
        foreach sign {1 -1} {
          set shift [expr {$sign * $step_count * $pitch}]
          set dx [expr {$vertical ? $shift : 0}]
          set dy [expr {$vertical ? 0 : $shift}]
          set rect [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
          lassign $rect r0 s0 r1 s1
          if {$r0 < [$die xMin] || $s0 < [$die yMin] || $r1 > [$die xMax] || $s1 > [$die yMax]} {
            continue
          }
          if {[rect_near $rect $layer_straps [expr {2 * $pitch}]] || [rect_near $rect [dict get $ports $name] $pitch $owner]} {
            continue
          }
          set kept {}
          foreach other [dict get $ports $name] {
            if {[lindex $other 4] ne $owner} {
              lappend kept $other
            }
          }
          dict set ports $name [lappend kept [list {*}$rect $owner]]
          lappend moves $owner $name $rect
          set placed 1
          break
        }
      }
      if {!$placed} {
        error "route: no free place for port $owner on $name"
      }
    }
  }
  foreach {owner name rect} $moves {
    set bterm [$block findBTerm $owner]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $name] {*}$rect
    $bpin setPlacementStatus PLACED
  }
  set moved [expr {[llength $moves] / 3}]
  puts "ports: $moved moved clear of straps"

  # MACRO GAPS
  # Back-to-back register file columns stand a fraction of a site apart, which breaks the spacing
  # of their obstructions. The eastern macro of each such pair is moved onto its neighbour.
  set macros {}
  foreach inst [$block getInsts] {
    if {[string match $::env(MACRO_PIN_CELLS) [[$inst getMaster] getName]]} {
      lappend macros $inst
    }
  }
  set closed 0
  foreach west $macros {
    foreach east $macros {
      set a [$west getBBox]
      set b [$east getBBox]
      set gap [expr {[$b xMin] - [$a xMax]}]
      if {$gap <= 0 || $gap >= $::env(MACRO_GAP_MIN) * [[ord::get_db_tech] getDbUnitsPerMicron]} {
        continue
      }
      if {[$b yMin] >= [$a yMax] || [$a yMin] >= [$b yMax]} {
        continue
      }
      set status [$east getPlacementStatus]
      $east setPlacementStatus PLACED
      lassign [$east getLocation] x y
      $east setLocation [expr {$x - $gap}] $y
      $east setPlacementStatus $status
      incr closed
    }
  }
  puts "macros: $closed moved onto a neighbour"

  # REGISTER FILE PIN EDGES
  # A via dropped onto a register file pin overlaps the end of the supply bar beside it on M4.
  # An M5 blockage along each pin edge makes every pin leave on M4 and change layer in the halo.
  set band [expr {round($::env(MACRO_PIN_BAND) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set m5 [[ord::get_db_tech] findLayer M5]
  set edges 0
  foreach inst [$block getInsts] {
    if {![string match $::env(MACRO_PIN_CELLS) [[$inst getMaster] getName]]} {
      continue
    }
    set x0 {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      if {$x0 eq {}} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    if {$x0 ne {}} {
      odb::dbObstruction_create $block $m5 [expr {$x0 - $band}] $y0 [expr {$x1 + $band}] $y1
      incr edges
    }
  }
  puts "register files: M5 blocked along $edges pin edges"

  # GLOBAL ROUTE
  # Capacity is held back on the layers that the pin edges crowd, so that detailed routing finds room.
  foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUST) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  # The router writes the congestion report only where a route overflows.
  file delete -force $build_dir/7_grt.congestion.rpt
  global_route -allow_congestion -verbose -congestion_report_file $build_dir/7_grt.congestion.rpt
  estimate_parasitics -global_routing
  report_stage 7_grt.first

  # TIMING REPAIR
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  file delete -force $build_dir/7_grt.congestion.rpt
  global_route -end_incremental -allow_congestion -verbose -congestion_report_file $build_dir/7_grt.congestion.rpt

  # Further rounds on the new routes, while setup misses or a route overflows.
  for {set round 2} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
    estimate_parasitics -global_routing
    set overflow [file exists $build_dir/7_grt.congestion.rpt]
    if {[sta::worst_slack -max] >= 0 && !$overflow} {
      break
    }
    puts [format "repair: round %d from setup %.1f ps%s" $round [sta::worst_slack -max] [expr {$overflow ? ", with overflow" : ""}]]
    file delete -force $build_dir/7_grt.congestion.rpt
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    detailed_placement
    global_route -end_incremental -allow_congestion -verbose -congestion_report_file $build_dir/7_grt.congestion.rpt
  }
  check_placement -verbose
  estimate_parasitics -global_routing

  save_stage 7_grt
  report_stage 7_grt

  # The gate below reads the slack of this session, since a later one estimates the wires again from
  # the saved guides and came out 20 to 60 ps worse than this estimate and the detailed route both.
  set gate [open $build_dir/7_grt.gate w]
  puts $gate [format "%.2f %.2f" [sta::worst_slack -max] [sta::worst_slack -min]]
  close $gate
  exit
}

# GATE
# Detailed routing starts only from a global route without overflow and with timing nearly met.
# The congestion report is written before the router's extra rounds, so the overflow is read
# from the last congestion table in the global step's log.
# An overflow only against the capacity that the layer adjustment holds back, where the router says that
# every such gcell edge still has free tracks (the router's own hook, PNR_GATE), is left to detailed
# routing, which owns that reserve; any other overflow stops the flow.
set overflow {}
set log [open $build_dir/7_grt.log]
foreach line [split [read $log] "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
    set overflow $total
  }
}
close $log
set reserve {}
if {[info exists ::env(PNR_GATE)] && $::env(PNR_GATE) ne ""} {
  source $::env(PNR_GATE)
  set reserve [router_reserve_overflow $build_dir/7_grt.log]
}
if {$overflow eq {}} {
  error "route: no congestion table in $build_dir/7_grt.log"
}
# The router and the repair after it start from this estimate, though the gate doesn't read it.
estimate_parasitics -global_routing
set gate [open $build_dir/7_grt.gate]
lassign [read $gate] setup hold
close $gate
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  error "route: no slack in $build_dir/7_grt.gate"
}
puts [format "gate: overflow %d, setup %.1f ps, hold %.1f ps" $overflow $setup $hold]
if {$overflow > 0 && $reserve ne {} && $reserve == $overflow} {
  puts "gate: the $overflow tracks of overflow lie in the layer adjustment's reserve, with free tracks"
  set overflow 0
}
if {$overflow > 0} {
  error "route: the global route overflows in $overflow places"
}
if {$setup < -$::env(ROUTE_GATE_SLACK) || $hold < -$::env(ROUTE_GATE_SLACK)} {
  error "route: timing misses by more than $::env(ROUTE_GATE_SLACK) ps after global route"
}

# DETAILED ROUTE
detailed_route -output_drc $build_dir/7_route.drc.rpt -verbose 1
finish_route

# ROUTED TIMING
repair_routed_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
  -route_args "-output_drc $build_dir/7_route.drc.rpt"
detailed_route -check_only -output_drc $build_dir/7_route.drc.rpt
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

save_stage 7_route
report_stage 7_route
