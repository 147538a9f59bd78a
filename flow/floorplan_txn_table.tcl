# TRANSACTION PARTITION OUTLINE
# The partition fills the central column between the banks' 12 um channels, so its width follows from
# the bank outline and the tile's 1.6 : 1 ratio, and its height from its area.
set bank_def [open $::env(BANK_DEF)]
set bank_die {}
while {[gets $bank_def line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set bank_die [list $x0 $y0 $x1 $y1]
    break
  }
}
close $bank_def
if {$bank_die eq {}} {
  error "floorplan: no die area in $::env(BANK_DEF)"
}
lassign $bank_die x0 y0 x1 y1
set bank_width [expr {($x1 - $x0) / double($dbu)}]
set bank_height [expr {($y1 - $y0) / double($dbu)}]
set channel $::env(CHANNEL_WIDTH)
set tile_height [expr {2 * $bank_height + $channel}]
set tile_width [expr {$::env(TILE_ASPECT) * $tile_height}]
set sites [expr {int(floor(($tile_width - 2 * $bank_width - 2 * $channel) / $site_width))}]
set core_width [expr {$sites * $site_width}]

set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_height [expr {($cell_budget + $macro_area) / $utilization / $core_width}]
for {set pass 0} {$pass < 3} {incr pass} {
  set taps [expr {$core_height / $row_height * ($core_width / $::env(TAP_DISTANCE) + 6)}]
  set tap_budget [expr {$taps * [master_area $tap_master]}]
  set core_height [expr {($cell_budget + $macro_area + $tap_budget) / $utilization / $core_width}]
}
# MACRO PAIRS
# The two register files of each entry bank stand face to face across a strip of logic. Pairs stand back
# to back, as many to a row as the width takes, and the width left over widens their strips. The rows
# of pairs set a floor under the height.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_step [snap_up $macro_width $site_width]
set halo_x $::env(MACRO_ROWS_HALO_X)
# Two spare sites, since the macro edges are off the site grid and each row end can lose one.
set strip [snap_up [expr {$::env(ROW_MIN_SEGMENT) + 2 * $halo_x + 2 * $site_width}] $site_width]
set per_row [expr {int(floor($core_width / (2 * $macro_step + $strip)))}]
if {$per_row < 1} {
  error "floorplan: no macro pair fits the [format %.1f $core_width] um width"
}
set strip [expr {floor(($core_width / $per_row - 2 * $macro_step) / $site_width + 1e-6) * $site_width}]
set pair_width [expr {2 * $macro_step + $strip}]
set macro_rows [expr {int(ceil([llength $macros] / 2.0 / $per_row))}]
set stack_height [expr {$macro_rows * $macro_height + $::env(MACRO_ROWS_HALO_Y)}]
puts [format "floorplan: height %.2f um for the utilization, %.2f um for %d rows of %d macro pairs" \
  $core_height $stack_height $macro_rows $per_row]
set core_height [expr {max($core_height, $stack_height)}]

set rows [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: bank %.2f x %.2f um, tile %.1f x %.1f um, %d rows, %d sites" \
  $bank_width $bank_height $tile_width $tile_height $rows $sites]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]

# MACRO ROWS
# The rows of pairs stand in a band at mid-height, so that each side edge keeps a free stretch at both
# ends for the events of the north and the south banks, and the south edge stays free for its pins.
set pairs [dict create]
foreach inst $macros {
  if {![regexp $::env(MACRO_PAIR_KEY) [$inst getName] -> pair]} {
    error "floorplan: [$inst getName] belongs to no macro pair"
  }
  dict lappend pairs $pair [$inst getName]
}
set per_row [expr {min($per_row, [dict size $pairs])}]
set spare [expr {$core_width - $per_row * $pair_width}]
set band_top [expr {($core_height + $macro_rows * $macro_height) / 2}]
set index 0
foreach pair [lsort -integer [dict keys $pairs]] {
  set names [lsort -dictionary [dict get $pairs $pair]]
  if {[llength $names] != 2} {
    error "floorplan: macro pair $pair holds $names"
  }
  set row [expr {$index / $per_row}]
  set column [expr {$index % $per_row}]
  set y [expr {floor(($band_top - ($row + 1) * $macro_height) / 0.048) * 0.048}]
  set x [expr {$column * $pair_width + ($column >= $per_row / 2 ? $spare : 0)}]
  if {$per_row == 1} {
    set x [expr {$spare / 2.0}]
  }
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [lindex $names 0] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [lindex $names 1] -location [list [expr {$x + $macro_step + $strip}] $y] \
    -orientation R0 -exact
  foreach name $names {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  incr index
}
