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

# RESPONSE PIN REGISTERS
# The response lanes' pins lie on the south edge under the central column, while the lanes' queues sit
# in front of the transaction partition's response ports. The pin slots, their valid bits and the
# slot pointer with its copies are kept in a band along that edge, so that a pin's path is a register,
# a multiplexer and the port buffer; the queue reaches the slots in a whole cycle. The request lanes'
# input registers are left to placement: held in the same band, they drew the switch south, and the
# global route overflowed in the east channel (5,866 tracks).
set txn_box [$txn getBBox]
set depth [expr {round($::env(RESPONSE_PIN_DEPTH) * $dbu)}]
set die_y0 [[$block getDieArea] yMin]
set region [odb::dbRegion_create $block response_pins]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$txn_box xMin] $die_y0 [$txn_box xMax] [expr {$die_y0 + $depth}]
set count 0
foreach cell [$block getInsts] {
  set name [$cell getName]
  foreach pattern {u_response_*.slot_used* u_response_*.slot_valid* u_response_*.front_pin* u_response_*.front$*} {
    if {[string match $pattern $name]} {
      $region addInst $cell
      incr count
      break
    }
  }
}
if {$count == 0} {
  error "floorplan: no response pin registers"
}
puts [format "floorplan: %d response pin registers in %.1f..%.1f x %.1f..%.1f um" $count \
  [expr {[$txn_box xMin] / double($dbu)}] [expr {[$txn_box xMax] / double($dbu)}] \
  [expr {$die_y0 / double($dbu)}] [expr {($die_y0 + $depth) / double($dbu)}]]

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

# TOP FENCES
# The top's logic is held in fences that decide its arrangement, since the placer chose which bank lanes
# went north anew with each netlist (runs, Tile placement after the ID register). Each bank's lane (its
# switch queue and relay) stands in the corner of the column next to that bank's request pins and the
# transaction partition's event port for it: the north-west lane in the north part's west half, and so on.
# The lane's 126-bit words to the bank and its 96-bit events to the transaction partition then stay short,
# and only the hashed request words cross the column to the north lanes. The request ingress and the
# response lanes stand in the south part between the lanes and the network ports; the ring node, the
# counters and the configuration fill the north part above its lanes. Every cell of the top is in one fence,
# so that the scan stage's placement, which orders the chains, and the final placement agree.
# The fences guide global placement alone and are taken off after it (flow/place.tcl), so repair and
# legalization are free. An unnamed cell joins the fence of most of the cells on its nets.
if {[info exists ::env(TOP_FENCES)]} {
  set txn_box [$txn getBBox]
  set die [$block getDieArea]
  set parts [dict create \
    S [list [$die yMin] [$txn_box yMin]] \
    N [list [$txn_box yMax] [$die yMax]]]
  set width [expr {[$txn_box xMax] - [$txn_box xMin]}]
  set labels [dict create]
  set fences [dict create]
  foreach {fence boxes patterns} $::env(TOP_FENCES) {
    set region [odb::dbRegion_create $block $fence]
    $region setRegionType INCLUSIVE
    set area 0.0
    set extents {}
    foreach {part fx0 fx1 fy0 fy1} $boxes {
      lassign [dict get $parts $part] y0 y1
      set box [list [expr {[$txn_box xMin] + round($fx0 * $width)}] [expr {$y0 + round($fy0 * ($y1 - $y0))}] \
        [expr {[$txn_box xMin] + round($fx1 * $width)}] [expr {$y0 + round($fy1 * ($y1 - $y0))}]]
      odb::dbBox_create $region {*}$box
      lassign $box x0 y0 x1 y1
      set area [expr {$area + ($x1 - $x0) * double($y1 - $y0)}]
      lappend extents [format "%.1f..%.1f x %.1f..%.1f" [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
        [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
    dict set fences $fence [list $region $area $extents]
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set name [string map {\\ {}} [$inst getName]]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          dict set labels $inst $fence
          break
        }
      }
    }
  }
  # Unnamed cells: the fences of their neighbours over nets of up to TOP_FENCE_NET_FANOUT pins vote,
  # round by round, until no cell changes; a cell that no round reaches joins TOP_FENCE_DEFAULT.
  set unnamed {}
  foreach inst [$block getInsts] {
    if {![dict exists $labels $inst] && [$inst getRegion] eq "NULL" && [string index [$inst getName] 0] eq "_"} {
      lappend unnamed $inst
    }
  }
  for {set round 0} {$round < 100} {incr round} {
    set joined {}
    foreach inst $unnamed {
      if {[dict exists $labels $inst]} {
        continue
      }
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::env(TOP_FENCE_NET_FANOUT)} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [dict exists $labels $neighbour]} {
            dict incr votes [dict get $labels $neighbour]
          }
        }
      }
      set best {}
      set most 0
      dict for {fence count} $votes {
        if {$count > $most} {
          lassign [list $fence $count] best most
        }
      }
      if {$best ne {}} {
        lappend joined $inst $best
      }
    }
    if {[llength $joined] == 0} {
      break
    }
    foreach {inst fence} $joined {
      dict set labels $inst $fence
    }
  }
  set defaulted 0
  foreach inst $unnamed {
    if {![dict exists $labels $inst]} {
      dict set labels $inst $::env(TOP_FENCE_DEFAULT)
      incr defaulted
    }
  }
  puts "floorplan: fences reached the unnamed cells in $round rounds, $defaulted cells by default"
  dict for {inst fence} $labels {
    [lindex [dict get $fences $fence] 0] addInst $inst
  }
  dict for {fence entry} $fences {
    lassign $entry region area extents
    set cells 0
    set cell_area 0.0
    foreach inst [$region getRegionInsts] {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
      incr cells
    }
    if {$cells == 0} {
      error "floorplan: no cell in fence $fence"
    }
    puts [format "floorplan: fence %s, %d cells, %.0f um2 in %s um (%.0f%%)" $fence $cells \
      [expr {$cell_area / $dbu / $dbu}] [join $extents ", "] [expr {100.0 * $cell_area / $area}]]
  }
}
