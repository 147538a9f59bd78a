# REVISION TIE PAIRS
# Each pair goes to the free place nearest the logic that reads its bit, tie-high and tie-low abutting
# in one row, and is locked there, so that a metal-only change moves the bit with a short wire.
if {![info exists ::env(REVISION_TIES)]} {
  return
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set search [expr {round(20.0 * $dbu)}]
set placed {}

# FIXED CELLS, MACROS AND BLOCKAGES
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED UNPLACED NONE SUGGESTED}} {
    continue
  }
  set box [$inst getBBox]
  lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst $::env(REVISION_TIES).u_tie_high_$bit]
  set low [$block findInst $::env(REVISION_TIES).u_tie_low_$bit]
  set pair_width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]

  # TARGET
  set net [[$high findITerm H] getNet]
  if {$net eq "NULL"} {
    set net [[$low findITerm L] getNet]
  }
  set x_sum 0
  set y_sum 0
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $high || $inst eq $low} {
      continue
    }
    set box [$inst getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$loads == 0} {
    error "revision ties: bit $bit has no load"
  }
  set target_x [expr {$x_sum / $loads}]
  set target_y [expr {$y_sum / $loads}]

  # OBSTACLES NEAR THE TARGET
  set near {}
  foreach box [concat $fixed $placed] {
    lassign $box x0 y0 x1 y1
    if {$x1 > $target_x - $search && $x0 < $target_x + $search && $y1 > $target_y - $search && $y0 < $target_y + $search} {
      lappend near $box
    }
  }

  # NEAREST FREE PLACE
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $target_y) > $search} {
      continue
    }
    set site [$row getSpacing]
    set row_x [$row_box xMin]
    set first [expr {max(0, ($target_x - $search - $row_x) / $site)}]
    set last [expr {min([$row getSiteCount] - 1, ($target_x + $search - $row_x) / $site)}]
    set blocked {}
    foreach box $near {
      lassign $box x0 y0 x1 y1
      if {$y1 > $row_y && $y0 < [$row_box yMax]} {
        lappend blocked [list $x0 $x1]
      }
    }
    for {set index $first} {$index <= $last} {incr index} {
      set x [expr {$row_x + $index * $site}]
      if {$x + $pair_width > [$row_box xMax]} {
        break
      }
      set distance [expr {abs($x + $pair_width / 2 - $target_x) + abs($row_y - $target_y)}]
      if {$best ne {} && $distance >= [lindex $best 0]} {
        continue
      }
      set free 1
      foreach span $blocked {
        if {[lindex $span 1] > $x && [lindex $span 0] < $x + $pair_width} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $distance $x $row_y [$row getOrient]]
      }
    }
  }
  if {$best eq {}} {
    error "revision ties: no free place for pair $bit within 20 um of its load"
  }

  # PLACE AND LOCK
  lassign $best distance x y orient
  set high_width [[$high getMaster] getWidth]
  foreach {inst inst_x} [list $high $x $low [expr {$x + $high_width}]] {
    $inst setOrient $orient
    $inst setLocation $inst_x $y
    $inst setPlacementStatus LOCKED
  }
  lappend placed [list $x $y [expr {$x + $pair_width}] [expr {$y + [[$high getMaster] getHeight]}]]
  puts [format "revision ties: pair %d at %.3f, %.3f um (%s), %.1f um from its load" $bit \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient [expr {$distance / double($dbu)}]]
}
