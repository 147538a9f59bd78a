# BANK OUTLINE
# The macro columns are stacked from the south core edge, so every macro pin sits on an M4 track.
# From the outer (west) edge inward: three face-to-face pairs of columns, each pair with its strip
# between the two, then the node column with its pins toward the inner logic. Every pin edge faces a
# strip or the inner logic, and the outermost column turns its back to the core edge.
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set segment $::env(ROW_MIN_SEGMENT)
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set macro_step [snap_up $macro_width $site_width]
# Two spare sites, since the macro edges are off the site grid and each row end can lose one.
set strip [snap_up [expr {$segment + 2 * $halo_x + 2 * $site_width}] $site_width]
set field_width [expr {7 * $macro_step + 3 * $strip}]

set rows [expr {int(ceil(($::env(MACRO_COLUMN_HEIGHT) * $macro_height + $::env(FLOORPLAN_BAND)) / $row_height))}]
set core_height [expr {$rows * $row_height}]

# Taps: one every TAP_DISTANCE along a row, and an end cap at each end of the four segments
# that a row crosses beside the macros.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_width [expr {($cell_budget + $macro_area) / $utilization / $core_height}]
for {set pass 0} {$pass < 3} {incr pass} {
  set taps [expr {$rows * ($core_width / $::env(TAP_DISTANCE) + 8)}]
  set tap_budget [expr {$taps * [master_area $tap_master]}]
  set core_width [expr {($cell_budget + $macro_area + $tap_budget) / $utilization / $core_height}]
}
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
set inner_width [expr {$core_width - $field_width - $halo_x}]
puts [format "floorplan: %d rows, %d sites, inner logic %.1f um wide" $rows $sites $inner_width]
if {$inner_width < $segment} {
  error "floorplan: the inner logic region is [format %.1f $inner_width] um wide, under the $segment um row minimum"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]

# MACRO COLUMNS
# Way pairs go into columns from the inner edge outward, so ways 0 and 1 stand next to the node column.
set columns {}
for {set column 0} {$column < 7} {incr column} {
  lappend columns {}
}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp $::env(MACRO_COLUMN_KEY) $name -> way]} {
    set column [expr {5 - $way / $::env(MACRO_COLUMN_WAYS)}]
  } else {
    set column 6
  }
  lset columns $column [concat [lindex $columns $column] [list $name]]
}

for {set column 0} {$column < 7} {incr column} {
  set names [lsort -dictionary [lindex $columns $column]]
  if {[llength $names] != $::env(MACRO_COLUMN_HEIGHT)} {
    error "floorplan: macro column $column holds [llength $names] macros: $names ([llength $macros] in all, such as [[lindex $macros 0] getName])"
  }
  set pair [expr {$column / 2}]
  set x [expr {$pair * (2 * $macro_step + $strip) + ($column % 2) * ($macro_step + $strip)}]
  # Pins are on the macro's west edge: R0 faces them west, MY east.
  set orient [expr {$column % 2 == 1 ? "R0" : "MY"}]
  if {$column == 6} {
    set x [expr {3 * (2 * $macro_step + $strip)}]
  }
  set y 0.0
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus LOCKED
    set y [expr {$y + $macro_height}]
  }
}
