# REVISION TIES
# The revision pairs are kept by every repair, and the tie that the revision does not use is left with
# its output open, so that a metal-only change can move each bit to the other tie of its pair.
if {![info exists ::env(REVISION_TIES)]} {
  return
}
set block [ord::get_db_block]
set revision 0
for {set bit 0} {$bit < 8} {incr bit} {
  set used {}
  foreach {kind pin} {high H low L} {
    set name $::env(REVISION_TIES).u_tie_${kind}_$bit
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "revision ties: no $name"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      $iterm disconnect
      odb::dbNet_destroy $net
      set net NULL
    }
    $inst setDoNotTouch 1
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      lappend used $kind
    }
  }
  if {[llength $used] != 1} {
    error "revision ties: bit $bit is driven by [llength $used] ties"
  }
  if {$used eq "high"} {
    set revision [expr {$revision | (1 << $bit)}]
  }
}
puts [format "revision ties: 16 kept, revision 0x%02X as connected" $revision]
