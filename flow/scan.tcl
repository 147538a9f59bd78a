source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/3_pdn.odb
load_timing
set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}
set scan_enable [port_net scan_en]

# REGIONS
# A swapped flop is a new instance, and the swap left every region of the floorplan without members,
# so each region's members are recorded here by name and put back after the swap.
set region_members [dict create]
foreach region [$block getRegions] {
  dict set region_members [$region getName] [lmap inst [$region getRegionInsts] {$inst getName}]
}

# SCAN FLOPS
# The kit's scan flops have QN only, like the plain DFFHQN flops that synthesis maps to, so the swap
# keeps the polarity and only adds SE and SI.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop for $name"
  }
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "scan: $swapped flops swapped to scan flops"
foreach region [$block getRegions] {
  set names [dict get $region_members [$region getName]]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan: [$region getName] lost its member $name"
    }
    if {[$inst getRegion] ne $region} {
      $region addInst $inst
    }
  }
  set count [llength [$region getRegionInsts]]
  if {$count != [llength $names]} {
    error "scan: [$region getName] holds $count cells after the swap, against [llength $names] before"
  }
  puts "scan: [$region getName] keeps its $count cells"
}

# CLOCK GATE TEST ENABLES
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    puts "scan: [$inst getName] test enable moved to scan_en"
    $test_enable disconnect
    $test_enable connect $scan_enable
  }
  incr gates
}
puts "scan: $gates clock gates on scan_en"

# FIRST PLACEMENT
global_placement -density $::env(PLACE_DENSITY)

# CLOCK DOMAINS
# A register's domain is the port reached by tracing its clock back through gates and buffers.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# CHAINS BY LOCATION
# Registers are ordered in a serpentine over bands 5 um tall and cut into chains of equal length.
set band 5.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_domain {}
set ring_domain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set location [$inst getLocation]
  set row [expr {int([lindex $location 1] / ($band * $dbu))}]
  set x [lindex $location 0]
  set key [expr {$row % 2 ? -$x : $x}]
  set entry [list $row $key [$inst getName]]
  switch -- $root {
    clk {lappend core_domain $entry}
    ring_clk {lappend ring_domain $entry}
    default {error "scan: [$inst getName] is clocked from '$root'"}
  }
}

proc order {entries} {
  set names {}
  # By band, then along the band: the stable sort by band comes last.
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

proc first_stage {name} {
  return [string match $::env(SCAN_SYNC_FIRST_STAGE) $name]
}

# A chain must not end on a synchronizer's first stage, so such a register moves to the front.
proc settle_end {names label} {
  set last [expr {[llength $names] - 1}]
  for {set moves 0} {$moves < $last && [first_stage [lindex $names end]]} {incr moves} {
    set names [linsert [lreplace $names $last $last] 0 [lindex $names $last]]
  }
  if {[llength $names] > 0 && [first_stage [lindex $names end]]} {
    error "scan: $label can only end on a synchronizer"
  }
  return $names
}

# Links the registers from head_net onwards and returns the net of the last one's output.
proc link_chain {names head_net} {
  set block [ord::get_db_block]
  set previous $head_net
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_scan]
      $output connect $previous
    }
  }
  return $previous
}

proc stitch {names scan_in scan_out} {
  set block [ord::get_db_block]
  set names [settle_end $names $scan_out]
  set tail [link_chain $names [port_net $scan_in]]

  # The output port leaves its tied driver for the chain's last register.
  set bterm [$block findBTerm $scan_out]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $tail
  remove_dead_logic $old
  puts "scan: $scan_in to $scan_out, [llength $names] registers"
}

# Puts the registers between a scan input port and the partition chains that it feeds.
proc insert_after_port {names scan_in} {
  set head [port_net $scan_in]
  set sinks {}
  foreach iterm [$head getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set tail [link_chain $names $head]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tail
  }
}

# Puts the registers between the partition chains and a scan output port.
proc insert_before_port {names scan_out} {
  set block [ord::get_db_block]
  set names [settle_end $names $scan_out]
  set bterm [$block findBTerm $scan_out]
  set head [$bterm getNet]
  $bterm disconnect
  set tail [link_chain $names $head]
  $bterm connect $tail
}

# Registers on the partition chains between two ports, from each partition's own chain lengths.
proc partition_length {scan_in scan_out} {
  global build_root
  set block [ord::get_db_block]
  set net [port_net $scan_in]
  set length 0
  for {set hop 0} {$hop < 16} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        return $length
      }
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
        set chains [open $build_root/$master/4_scan.chains]
        set lengths [read $chains]
        close $chains
        incr length [dict get $lengths "scan_in\[$index\]"]
        set next [[$inst findITerm "scan_out\[$index\]"] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq {} || $next eq "NULL"} {
      error "scan: the chain from $scan_in stops at [$net getName]"
    }
    set net $next
  }
  error "scan: the chain from $scan_in does not reach $scan_out"
}

proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dead_logic $input
  }
}

set core_names [order $core_domain]
set chains $::env(SCAN_CHAINS)
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    incr partitions
  }
}
set chain_file [open $build_dir/4_scan.chains w]
if {$partitions == 0} {
  set length [expr {int(ceil([llength $core_names] / double($chains)))}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set piece [lrange $core_names [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    stitch $piece "scan_in\[$chain\]" "scan_out\[$chain\]"
    puts $chain_file "scan_in\[$chain\] [llength $piece]"
  }
} else {
  # The top's registers even out the chains, which the RTL runs through the partitions.
  set build_root [file dirname $build_dir]
  set through {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend through [partition_length "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
  # Water filling: chains already longer than the level stay without top registers.
  set open [lsort -integer [lsearch -all -regexp $through .]]
  while {1} {
    set sum [llength $core_names]
    foreach chain $open {
      incr sum [lindex $through $chain]
    }
    set target [expr {$sum / double([llength $open])}]
    set kept [lmap chain $open {expr {[lindex $through $chain] < $target ? $chain : [continue]}}]
    if {[llength $kept] == [llength $open]} {
      break
    }
    set open $kept
  }
  set shares [lmap length $through {expr {max(0, int(round($target - $length)))}}]
  set residue [expr {[llength $core_names] - [tcl::mathop::+ {*}$shares]}]
  lset shares [lindex $open end] [expr {[lindex $shares [lindex $open end]] + $residue}]
  # The scan ports stand on the south edge. The registers in the serpentine's first half (the south) and
  # its second half (the north) are dealt out in turn, so that every chain's registers next to its ports
  # come from the south: after the input port a south run and then a north run, and before the output
  # port a north run and then a south run that ends at the south. A chain whose top registers all stood
  # in the north reached its ports across the tile.
  set split [expr {[llength $core_names] / 2}]
  set south [lrange $core_names 0 [expr {$split - 1}]]
  set north [lrange $core_names $split end]
  set south_start 0
  set north_start 0
  proc take {pool_name start_name count} {
    upvar $pool_name pool $start_name start
    set names [lrange $pool $start [expr {$start + $count - 1}]]
    incr start $count
    return $names
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set share [lindex $shares $chain]
    set in_count [expr {$share / 2}]
    set out_count [expr {$share - $in_count}]
    set in_south [expr {($in_count + 1) / 2}]
    set out_south [expr {($out_count + 1) / 2}]
    # The last chain takes what is left of each pool, so that every register is on a chain.
    if {$chain == $chains - 1} {
      set left [expr {[llength $south] - $south_start}]
      set in_south [expr {min($in_count, ($left + 1) / 2)}]
      set out_south [expr {$left - $in_south}]
    }
    if {$out_south > $out_count || $in_count - $in_south < 0} {
      error "scan: chain $chain cannot take its share of the south registers"
    }
    set in_names [concat [take south south_start $in_south] [take north north_start [expr {$in_count - $in_south}]]]
    set out_names [concat [lreverse [take north north_start [expr {$out_count - $out_south}]]] \
      [lreverse [take south south_start $out_south]]]
    set piece [concat $in_names $out_names]
    insert_after_port $in_names "scan_in\[$chain\]"
    insert_before_port $out_names "scan_out\[$chain\]"
    puts $chain_file "scan_in\[$chain\] [expr {[llength $piece] + [lindex $through $chain]}]"
    puts "scan: chain $chain, [lindex $through $chain] partition and [llength $piece] top registers"
  }
}
if {$partitions > 0 && ($south_start != [llength $south] || $north_start != [llength $north])} {
  error "scan: $south_start of [llength $south] south and $north_start of [llength $north] north registers on the chains"
}
if {$::env(SCAN_RING_CHAIN)} {
  set ring_names [order $ring_domain]
  stitch $ring_names scan_ring_in scan_ring_out
  puts $chain_file "scan_ring_in [llength $ring_names]"
} elseif {[llength $ring_domain] > 0} {
  error "scan: [llength $ring_domain] ring-clock registers and no ring chain"
}
close $chain_file

save_stage 4_scan
