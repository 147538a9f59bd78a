# PIN STRETCHES
# PIN_SIDES pairs a port pattern with an edge (the first match wins). The ports of each edge get a
# stretch PIN_PITCH_TRACKS tracks apart, centred on the longest part of the edge that no macro comes
# within a row segment of.
set die [$block getDieArea]
set lengths [dict create \
  left [expr {[$die dy] / double($dbu)}] right [expr {[$die dy] / double($dbu)}] \
  top [expr {[$die dx] / double($dbu)}] bottom [expr {[$die dx] / double($dbu)}]]
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set sig_type [$bterm getSigType]
  if {$sig_type eq "POWER" || $sig_type eq "GROUND"} {
    continue
  }
  set edge {}
  foreach {pattern side} $::env(PIN_SIDES) {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  if {$edge eq {}} {
    error "pins: no edge for $name"
  }
  dict lappend groups $edge $name
}

proc free_stretch {edge} {
  global block dbu lengths
  set die [$block getDieArea]
  set near [expr {round($::env(ROW_MIN_SEGMENT) * $dbu)}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    switch $edge {
      left {set touches [expr {[$box xMin] - [$die xMin] < $near}]}
      right {set touches [expr {[$die xMax] - [$box xMax] < $near}]}
      bottom {set touches [expr {[$box yMin] - [$die yMin] < $near}]}
      top {set touches [expr {[$die yMax] - [$box yMax] < $near}]}
    }
    if {$touches} {
      if {$edge eq "left" || $edge eq "right"} {
        lappend blocked [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      } else {
        lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
  set best {0 0}
  set start 0.0
  foreach interval [concat [lsort -real -index 0 $blocked] [list [list [dict get $lengths $edge] 0]]] {
    lassign $interval low high
    if {$low - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  return $best
}

set excludes {}
foreach edge {left right top bottom} {
  if {![dict exists $groups $edge]} {
    lappend excludes -exclude $edge:*
    continue
  }
  set names [dict get $groups $edge]
  set layer [expr {$edge eq "left" || $edge eq "right" ? $::env(IO_PLACER_H) : $::env(IO_PLACER_V)}]
  set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]
  lassign [free_stretch $edge] free_low free_high
  set slack [expr {[info exists ::env(PIN_SPAN_SLACK)] ? $::env(PIN_SPAN_SLACK) : 1.1}]
  set span [expr {[llength $names] * $::env(PIN_PITCH_TRACKS) * $pitch * $slack}]
  if {$span > $free_high - $free_low} {
    error "pins: [llength $names] pins need [format %.1f $span] um of the $edge edge, free from $free_low to $free_high"
  }
  set low [expr {($free_low + $free_high - $span) / 2}]
  set high [expr {($free_low + $free_high + $span) / 2}]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low $high]
  puts [format "pins: %d on the %s edge between %.1f and %.1f um" [llength $names] $edge $low $high]
}
# A partition's pins may reach PIN_LENGTH into it, so that the top's router can end its wire inside the
# pin clear of the partition's own wire for it.
if {[info exists ::env(PIN_LENGTH)]} {
  set_pin_length -hor_length $::env(PIN_LENGTH) -ver_length $::env(PIN_LENGTH)
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -min_distance $::env(PIN_PITCH_TRACKS) -min_distance_in_tracks {*}$excludes
