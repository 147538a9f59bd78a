# MACRO COLUMNS
# The two macros of a head share a column, MACRO_COLUMN_WAYS heads a column, and the node macros
# take the column at the inner (east) edge with their pins toward the inner logic. Head columns
# stand in face-to-face pairs, each pair with its strip between the two, so every pin edge faces a
# strip and the outermost column turns its back to the core edge. With an odd count the outermost
# column stands alone behind a strip of its own. Columns are stacked from the south core edge, so
# every macro pin sits on an M4 track.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set head_columns [dict create]
set node_column {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp $::env(MACRO_COLUMN_KEY) $name -> way]} {
    dict lappend head_columns [expr {$way / $::env(MACRO_COLUMN_WAYS)}] $name
  } else {
    lappend node_column $name
  }
}
set head_count [dict size $head_columns]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_step [snap_up $macro_width $site_width]
set halo_x $::env(MACRO_ROWS_HALO_X)
set segment $::env(ROW_MIN_SEGMENT)
# Two spare sites, since the macro edges are off the site grid and each row end can lose one.
set strip [snap_up [expr {$segment + 2 * $halo_x + 2 * $site_width}] $site_width]
set outer_strip [expr {$head_count % 2 ? [snap_up [expr {$segment + $halo_x + $site_width}] $site_width] : 0.0}]
set strips [expr {$head_count / 2 + ($head_count % 2)}]
set field_width [expr {$outer_strip + ($head_count + 1) * $macro_step + ($head_count / 2) * $strip}]

# BANK OUTLINE
set rows [expr {int(ceil(($::env(MACRO_COLUMN_HEIGHT) * $macro_height + $::env(FLOORPLAN_BAND)) / $row_height))}]
set core_height [expr {$rows * $row_height}]

# Taps: one every TAP_DISTANCE along a row, and an end cap at each end of every row segment.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_width [expr {($cell_budget + $macro_area) / $utilization / $core_height}]
for {set pass 0} {$pass < 3} {incr pass} {
  set taps [expr {$rows * ($core_width / $::env(TAP_DISTANCE) + 2 * ($strips + 1))}]
  set tap_budget [expr {$taps * [master_area $tap_master]}]
  set core_width [expr {($cell_budget + $macro_area + $tap_budget) / $utilization / $core_height}]
}
set sites [expr {int(ceil($core_width / $site_width))}]
# The outline never grows past the die area that the partition's limits hold.
set max_sites [expr {int(floor($::env(DIE_AREA_MAX) / $core_height / $site_width + 1e-6))}]
if {$sites > $max_sites} {
  puts [format "floorplan: %d sites held to %d by the die area limit of %.0f um2" $sites $max_sites $::env(DIE_AREA_MAX)]
  set sites $max_sites
}
set core_width [expr {$sites * $site_width}]
set inner_width [expr {$core_width - $field_width - $halo_x}]
puts [format "floorplan: %d head columns and a node column, %d rows, %d sites, inner logic %.1f um wide" \
  $head_count $rows $sites $inner_width]
if {$inner_width < $segment} {
  error "floorplan: the inner logic region is [format %.1f $inner_width] um wide, under the $segment um row minimum"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]

# Way pairs go into columns from the inner edge outward, so ways 0 and 1 stand next to the node column.
proc place_column {names x orient} {
  global macro_height block
  if {[llength $names] != $::env(MACRO_COLUMN_HEIGHT)} {
    error "floorplan: a macro column holds [llength $names] macros: $names"
  }
  set y 0.0
  foreach name [lsort -dictionary $names] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus LOCKED
    set y [expr {$y + $macro_height}]
  }
}
set x $outer_strip
set order [lsort -integer -decreasing [dict keys $head_columns]]
if {$head_count % 2} {
  place_column [dict get $head_columns [lindex $order 0]] $x R0
  set x [expr {$x + $macro_step}]
  set order [lrange $order 1 end]
}
foreach {outer inner} $order {
  # Pins are on the macro's west edge: R0 faces them west, MY east.
  place_column [dict get $head_columns $outer] $x MY
  place_column [dict get $head_columns $inner] [expr {$x + $macro_step + $strip}] R0
  set x [expr {$x + 2 * $macro_step + $strip}]
}
place_column $node_column $x MY
