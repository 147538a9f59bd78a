# PIN STRETCH
# Ports are kept to a stretch centred on PIN_EDGE, PIN_PITCH_TRACKS tracks apart; the other edges are closed.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set pin_count [llength [$block getBTerms]]
set edge $::env(PIN_EDGE)
if {$edge eq "left" || $edge eq "right"} {
  set layer $::env(IO_PLACER_H)
  set edge_length $die_height
} else {
  set layer $::env(IO_PLACER_V)
  set edge_length $die_width
}
set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
set span [expr {$pin_count * $::env(PIN_PITCH_TRACKS) * $pitch / double($dbu) * 1.1}]
if {$span > $edge_length} {
  error "pins: $pin_count pins need [format %.1f $span] um of the $edge_length um $edge edge"
}
set low [expr {($edge_length - $span) / 2}]
set high [expr {($edge_length + $span) / 2}]
set excludes {}
foreach side {left right top bottom} {
  if {$side ne $edge} {
    lappend excludes -exclude $side:*
  }
}
lappend excludes -exclude [format "%s:0-%.3f" $edge $low] -exclude [format "%s:%.3f-%.3f" $edge $high $edge_length]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -min_distance $::env(PIN_PITCH_TRACKS) -min_distance_in_tracks {*}$excludes
puts [format "pins: %d on the %s edge between %.1f and %.1f um" $pin_count $edge $low $high]
