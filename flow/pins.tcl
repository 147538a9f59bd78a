# PIN STRETCHES
# PIN_SIDES pairs a port pattern with an edge (the first match wins). The ports of each edge get a
# stretch PIN_PITCH_TRACKS tracks apart, centred on the longest part of the edge that no macro comes
# within a row segment of. An edge written as EDGE:low or EDGE:high gives its ports a stretch of their
# own at that end of the free part, PIN_END_MARGIN um short of it, so that a group of ports faces the
# side its nets leave by.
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
  if {![regexp {^(left|right|top|bottom)(:(low|high))?$} $edge -> side -> end]} {
    error "pins: $edge is no edge"
  }
  dict lappend groups $side [expr {$end eq {} ? "centre" : $end}] $name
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
  set parts {}
  set start 0.0
  foreach interval [concat [lsort -real -index 0 $blocked] [list [list [dict get $lengths $edge] 0]]] {
    lassign $interval low high
    if {$low > $start} {
      lappend parts [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  return $parts
}

# The longest free part of an edge, or for a stretch at one end the free part nearest that end.
proc free_part {parts end} {
  switch $end {
    low {return [lindex $parts 0]}
    high {return [lindex $parts end]}
  }
  set best {0 0}
  foreach part $parts {
    if {[lindex $part 1] - [lindex $part 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $part
    }
  }
  return $best
}

set excludes {}
foreach edge {left right top bottom} {
  if {![dict exists $groups $edge]} {
    lappend excludes -exclude $edge:*
    continue
  }
  set layer [expr {$edge eq "left" || $edge eq "right" ? $::env(IO_PLACER_H) : $::env(IO_PLACER_V)}]
  set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]
  set parts [free_stretch $edge]
  set slack [expr {[info exists ::env(PIN_SPAN_SLACK)] ? $::env(PIN_SPAN_SLACK) : 1.1}]
  set margin [expr {[info exists ::env(PIN_END_MARGIN)] ? $::env(PIN_END_MARGIN) : 0.0}]
  set members [dict create]
  foreach {end name} [dict get $groups $edge] {
    dict lappend members $end $name
  }
  if {[dict exists $members centre] && [dict size $members] > 1} {
    error "pins: the $edge edge mixes a centred stretch with stretches at its ends"
  }
  set used [dict create]
  dict for {end names} $members {
    if {[llength $parts] == 0} {
      error "pins: macros close the whole $edge edge"
    }
    lassign [free_part $parts $end] free_low free_high
    set span [expr {[llength $names] * $::env(PIN_PITCH_TRACKS) * $pitch * $slack}]
    switch $end {
      low {set low [expr {$free_low + $margin}]}
      high {set low [expr {$free_high - $margin - $span}]}
      centre {set low [expr {($free_low + $free_high - $span) / 2}]}
    }
    set high [expr {$low + $span}]
    foreach other [dict values $used] {
      lassign $other other_low other_high
      if {$low < $other_high && $other_low < $high} {
        error "pins: the stretches at both ends of the $edge edge overlap"
      }
    }
    if {$low < $free_low || $high > $free_high} {
      error "pins: [llength $names] pins need [format %.1f $span] um of the $edge edge, free from $free_low to $free_high"
    }
    dict set used $end [list $low $high]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low $high]
    puts [format "pins: %d on the %s edge between %.1f and %.1f um" [llength $names] $edge $low $high]
  }
}
# A partition's pins may reach PIN_LENGTH into it, so that the top's router can end its wire inside the
# pin clear of the partition's own wire for it.
if {[info exists ::env(PIN_LENGTH)]} {
  set_pin_length -hor_length $::env(PIN_LENGTH) -ver_length $::env(PIN_LENGTH)
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -min_distance $::env(PIN_PITCH_TRACKS) -min_distance_in_tracks {*}$excludes
