# SPARE CELL GROUPS
set spare_mix {
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx2 inv_1 INVx2
  aoi21 AOI21x1 oai21 OAI21x1 ao22 AO22x1 xor2 XOR2x1 buf BUFx4 flop SDFHx1
}
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]

# Masters and the width of one group laid in a row.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set group_width [$tie_master getWidth]
foreach {label cell} $spare_mix {
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spares: no master $cell"
  }
  dict set spare_masters $label $master
  incr group_width [$master getWidth]
}

# GRID
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set columns [expr {int(ceil([$core dx] / $pitch))}]
set grid_rows [expr {int(ceil([$core dy] / $pitch))}]
set cell_x [expr {[$core dx] / double($columns)}]
set cell_y [expr {[$core dy] / double($grid_rows)}]

# Hard blockages and the row segments that hold a group
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc blocked {x0 y0 x1 y1} {
  foreach box $::hard_blockages {
    lassign $box a0 b0 a1 b1
    if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
      return 1
    }
  }
  return 0
}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $group_width} {
    lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  }
}

# PLACEMENT OF THE GROUPS
# Each group takes the spot nearest its grid centre, in a row segment inside its own grid cell.
set groups 0
set spare_cells 0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set gx0 [expr {[$core xMin] + $column * $cell_x}]
    set gy0 [expr {[$core yMin] + $grid_row * $cell_y}]
    set gx1 [expr {$gx0 + $cell_x}]
    set gy1 [expr {$gy0 + $cell_y}]
    set centre_x [expr {($gx0 + $gx1) / 2.0}]
    set centre_y [expr {($gy0 + $gy1) / 2.0}]
    set best {}
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1 orient
      set row_y [expr {($y0 + $y1) / 2.0}]
      if {$row_y < $gy0 || $row_y >= $gy1} {
        continue
      }
      set low [expr {max($x0, $gx0)}]
      set high [expr {min($x1, $gx1) - $group_width}]
      if {$high < $low} {
        continue
      }
      set x [expr {min(max($centre_x - $group_width / 2.0, $low), $high)}]
      set x [expr {$x0 + int(ceil(($x - $x0) / double($site_width))) * $site_width}]
      if {$x + $group_width > min($x1, $gx1) || [blocked $x $y0 [expr {$x + $group_width}] $y1]} {
        continue
      }
      set distance [expr {abs($x + $group_width / 2.0 - $centre_x) + abs($row_y - $centre_y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $x $y0 $orient]
      }
    }
    if {$best eq {}} {
      continue
    }
    lassign $best - x y orient

    # Every input of the group is on its own tie cell, and the outputs stay open.
    set prefix spare_${grid_row}_${column}
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    [$tie findITerm L] connect $tie_net
    set placed [list $tie]
    foreach {label cell} $spare_mix {
      set inst [odb::dbInst_create $block [dict get $spare_masters $label] ${prefix}_$label]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend placed $inst
    }
    $tie_net setDoNotTouch 1
    foreach inst $placed {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      # The tree builder stops on a flop that may not be touched, so the flop is left free.
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
      incr spare_cells
    }
    incr groups
  }
}

set planned $::env(SPARE_GROUPS)
puts [format "spares: %d groups of %d cells on a %d x %d grid of %.1f x %.1f um, %d cells" \
  $groups [expr {[llength $spare_mix] / 2 + 1}] $columns $grid_rows [expr {$cell_x / $dbu}] [expr {$cell_y / $dbu}] $spare_cells]
if {$groups != $planned} {
  error "spares: $groups groups, against $planned planned in the level's settings"
}
