# GLOBAL ROUTE RESERVE
# After its last round the router tells how many tracks of overflow exceed only the capacity that the
# layer adjustment holds back, where every such gcell edge still has free tracks (its message GRT-9010).
# The flow's gate before detailed routing takes that figure from here (PNR_GATE); without this file it
# counts every track of overflow.
proc router_reserve_overflow {log_file} {
  set reserve {}
  set log [open $log_file]
  foreach line [split [read $log] "\n"] {
    if {[regexp {GRT-9010\] (\d+) gcell edges? exceeds? the adjusted capacity by (\d+) tracks?; all have free tracks} $line -> edges tracks]} {
      set reserve $tracks
    } elseif {[regexp {GRT-9038\] Overflow of the first routes} $line]} {
      # A new route starts; an earlier route's figure no longer holds.
      set reserve {}
    }
  }
  close $log
  return $reserve
}
