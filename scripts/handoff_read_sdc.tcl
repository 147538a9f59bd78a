set sdc $::env(SDC)
set reference $::env(REFERENCE_SLACKS)
set credit $::env(CREDIT_PS)
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] port_slacks.tcl]

# NETLIST AND PARASITICS
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# CONSTRAINTS
# The make rule fails on any message between the two markers.
puts "handoff-read: begin"
read_sdc $sdc
puts "handoff-read: end"

# PORT SLACKS
# The plain numbers time the ports from the mean arrival, the committed constraints from the derated
# early or late arrival at the register nearest it. Each worst slack must therefore come out no lower
# than the committed one, less the reconvergence credit that the timer gave the reference register's
# path (at most CREDIT_PS), and higher by no more than that register's early to late spread.
set ours $::env(READBACK_SLACKS)
port_slacks $ours
set expected {}
set spread 0.0
foreach line [split [string trim [exec cat $reference]] \n] {
  switch -- [lindex $line 0] {
    slack { dict set expected [lrange $line 1 2] [lindex $line 3] }
    spread { set spread [expr {max($spread, [lindex $line 2])}] }
    default { error "handoff-read-sdc: unread line in $reference: $line" }
  }
}
if {[dict size $expected] != 4} {
  error "handoff-read-sdc: $reference holds [dict size $expected] of 4 slacks"
}
set failed 0
foreach line [split [string trim [exec cat $ours]] \n] {
  lassign $line - check direction after
  set before [dict get $expected [list $check $direction]]
  if {$before eq "none" || $after eq "none"} {
    if {$before ne $after} {
      puts "handoff-read-sdc: FAIL $check $direction: $before under the committed set, $after here"
      set failed 1
    }
    continue
  }
  set gap [expr {$after - $before}]
  puts "handoff-read-sdc: $check $direction slack $before committed, $after here ([format %+.1f $gap] ps)"
  if {$gap < -$credit - 0.2 || $gap > $spread + 0.2} {
    puts "handoff-read-sdc: FAIL $check $direction outside -$credit to +$spread ps"
    set failed 1
  }
}
if {$failed} {
  error "handoff-read-sdc: $sdc does not time the ports as the committed constraints"
}
