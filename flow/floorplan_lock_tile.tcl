# TILE OUTLINE
# Two banks on each side of the central column, each pair split by a channel at mid-height; the
# transaction partition fills the column between the channels, centred on the tile's height.
# Partition corners sit on a grid that keeps their M4 and M5 pins on the top's tracks and their
# rows on the top's sites.
set grid_x 0.432
set grid_y 2.16
set channel $::env(CHANNEL_WIDTH)
set partitions [dict create]
foreach inst $macros {
  dict lappend partitions [[$inst getMaster] getName] $inst
}
foreach master {lock_bank txn_table} {
  if {![dict exists $partitions $master]} {
    error "floorplan: no $master instance"
  }
}
set bank_master [[lindex [dict get $partitions lock_bank] 0] getMaster]
set txn_master [[lindex [dict get $partitions txn_table] 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set txn_width [expr {[$txn_master getWidth] / double($dbu)}]
set txn_height [expr {[$txn_master getHeight] / double($dbu)}]

set north_y [expr {floor(($bank_height + $channel) / $grid_y) * $grid_y}]
set rows [expr {int(ceil(($north_y + $bank_height) / $row_height))}]
set die_height [expr {$rows * $row_height}]
set east_x [expr {floor(($::env(TILE_ASPECT) * $die_height - $bank_width) / $grid_x) * $grid_x}]
set die_width [expr {$east_x + $bank_width}]
set txn_x [expr {round(($bank_width + $east_x - $txn_width) / 2 / $grid_x) * $grid_x}]
set txn_y [expr {round(($die_height - $txn_height) / 2 / $grid_y) * $grid_y}]
puts [format "floorplan: tile %.3f x %.3f um (%.3f : 1), channels %.2f, %.2f and %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$north_y - $bank_height}] \
  [expr {$txn_x - $bank_width}] [expr {$east_x - $txn_x - $txn_width}]]
foreach gap [list [expr {$north_y - $bank_height}] [expr {$txn_x - $bank_width}] [expr {$east_x - $txn_x - $txn_width}]] {
  if {$gap > $channel + 1e-6 || $gap < 0} {
    error "floorplan: a channel of [format %.2f $gap] um"
  }
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# PARTITIONS
# West banks in R0 and east banks mirrored (MY), so every bank's ports face the central column.
foreach inst [dict get $partitions lock_bank] {
  set name [$inst getName]
  if {![regexp {_(n|s)(w|e)$} $name -> north_south west_east]} {
    error "floorplan: $name names no quadrant"
  }
  set x [expr {$west_east eq "w" ? 0.0 : $east_x}]
  set y [expr {$north_south eq "s" ? 0.0 : $north_y}]
  set orient [expr {$west_east eq "w" ? "R0" : "MY"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}
set txn [lindex [dict get $partitions txn_table] 0]
place_macro -macro_name [$txn getName] -location [list $txn_x $txn_y] -orientation R0 -exact
$txn setPlacementStatus LOCKED

# RELAY REGIONS
# Each bank's relay registers are kept in a box of the central column in front of its port stretch,
# beyond the channel beside the transaction partition. Their nets to the far half of the tile then
# cross the partition on M7, where a box in line with the channel sent them down the channel itself.
foreach inst [dict get $partitions lock_bank] {
  set name [$inst getName]
  regexp {_([ns][we])$} $name -> quadrant
  set pin_low {}
  set pin_high {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set pin_low [expr {$pin_low eq {} ? [$box yMin] : min($pin_low, [$box yMin])}]
    set pin_high [expr {$pin_high eq {} ? [$box yMax] : max($pin_high, [$box yMax])}]
  }
  set txn_box [$txn getBBox]
  set depth [expr {round($::env(RELAY_DEPTH) * $dbu)}]
  if {[string index $quadrant 1] eq "w"} {
    set x0 [$txn_box xMin]
    set x1 [expr {$x0 + $depth}]
  } else {
    set x1 [$txn_box xMax]
    set x0 [expr {$x1 - $depth}]
  }
  # The part of the box beside another partition is cut off, so the relays stay above or below it.
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && $x0 < [$other_box xMax] && [$other_box yMin] < $pin_high && $pin_low < [$other_box yMax]} {
      if {[$other_box yMin] - $pin_low > $pin_high - [$other_box yMax]} {
        set pin_high [expr {[$other_box yMin] - round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
      } else {
        set pin_low [expr {[$other_box yMax] + round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
      }
    }
  }
  set region [odb::dbRegion_create $block relay_$quadrant]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $pin_low $x1 $pin_high
  set count 0
  foreach cell [$block getInsts] {
    if {[string match "u_relay_$quadrant.*" [$cell getName]]} {
      $region addInst $cell
      incr count
    }
  }
  if {$count == 0} {
    error "floorplan: no cells of u_relay_$quadrant"
  }
  puts [format "floorplan: %d relay cells of %s in %.1f..%.1f x %.1f..%.1f um" $count $name \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$pin_low / double($dbu)}] [expr {$pin_high / double($dbu)}]]
}

# BANK CHANNELS
# The channels between the north and south banks carry the ring and the nets along the banks' inner
# edges. Global placement filled them with switch logic and slew buffers, and the route overflowed at
# their inner mouths, so a soft blockage keeps placement out of them while buffering may still use them.
foreach west_east {w e} {
  set south [[$block findInst u_bank_s$west_east] getBBox]
  set north [[$block findInst u_bank_n$west_east] getBBox]
  set blockage [odb::dbBlockage_create $block [$south xMin] [$south yMax] [$south xMax] [$north yMin]]
  $blockage setSoft
  puts [format "floorplan: soft blockage over the %s bank channel, %.1f..%.1f x %.1f..%.1f um" \
    [expr {$west_east eq "w" ? "west" : "east"}] [expr {[$south xMin] / double($dbu)}] [expr {[$south xMax] / double($dbu)}] \
    [expr {[$south yMax] / double($dbu)}] [expr {[$north yMin] / double($dbu)}]]
}

# COLUMN CHANNELS
# Above and below the transaction partition, the strips in line with the channels beside it are kept
# free of placement, so that no cell pulls a north-south net into those channels.
set txn_box [$txn getBBox]
foreach west_east {w e} {
  set bank_box [[$block findInst u_bank_s$west_east] getBBox]
  if {$west_east eq "w"} {
    lassign [list [$bank_box xMax] [$txn_box xMin]] x0 x1
  } else {
    lassign [list [$txn_box xMax] [$bank_box xMin]] x0 x1
  }
  foreach {y0 y1} [list 0 [$txn_box yMin] [$txn_box yMax] [[$block getDieArea] yMax]] {
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
  }
  puts [format "floorplan: soft blockages in line with the %s channel, %.1f..%.1f um" \
    [expr {$west_east eq "w" ? "west" : "east"}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}
