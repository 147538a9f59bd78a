set views $::env(HANDOFF_DIR)
set corner [string tolower $::env(CORNER)]
set blocks {lock_tile lock_bank txn_table}
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)

# PINS WITHOUT ARCS
# Reserved bits have no arc: bits 45 to 63 of both response words are driven low, and bits 119 to
# 127 of the request words and 65 to 95 of the event words are not read. The transaction partition
# also drives bit 16 of its response words constant (transaction bit 0, fixed by the lane). Any
# other pin without an arc fails.
proc bits {names first last} {
  set found {}
  foreach name $names {
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend found "$name\[$bit\]"
    }
  }
  return $found
}
set response [bits {rsp0_data rsp1_data} 45 63]
set untimed [dict create \
  lock_tile [concat $response [bits {req0_data req1_data} 119 127]] \
  lock_bank {} \
  txn_table [concat $response [bits {rsp0_data rsp1_data} 16 16] [bits {evt0_data evt1_data evt2_data evt3_data} 65 95]]]

# LAYOUT AND TIMING VIEWS
# The make rule fails on any message between the two markers.
read_lef $platform/lef/asap7_tech_1x_201209.lef
puts "handoff-read: begin"
foreach block $blocks {
  read_lef $views/lef/$block.lef
}
foreach block $blocks {
  read_liberty $views/lib/${block}_$corner.lib
}
puts "handoff-read: end"

# LINK
# One instance of each block, all clock pins on one port.
set wrapper [file rootname $out].v
set file [open $wrapper w]
puts $file "module handoff_views (clk);"
puts $file "  input clk;"
foreach block $blocks {
  puts $file "  $block u_$block (.clk(clk));"
}
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design handoff_views

# PINS AND ARCS
# Each block's signal pins must be the same in its layout and timing views, and its timing view
# must hold register arcs. A clock-to-output arc (arc) and a setup arc (check) are reported, and the
# first is compared across the corners.
set report [open $out w]
set failed {}
foreach block $blocks {
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} {
    lappend failed "$block has no LEF macro"
    continue
  }
  set layout_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend layout_pins [$mterm getName]
    }
  }
  set cell [get_lib_cells -quiet ${block}_$corner/$block]
  if {$cell eq ""} {
    lappend failed "$block has no cell in library ${block}_$corner"
    continue
  }
  set timing_pins [lsort -unique [lmap pin [get_lib_pins -quiet ${block}_$corner/$block/*] { get_name $pin }]]
  set layout_pins [lsort -unique $layout_pins]
  set only_layout [lmap pin $layout_pins { expr {$pin in $timing_pins ? [continue] : $pin} }]
  set only_timing [lmap pin $timing_pins { expr {$pin in $layout_pins ? [continue] : $pin} }]
  if {[llength $only_layout] || [llength $only_timing]} {
    lappend failed "$block pins differ: LEF alone [lrange $only_layout 0 4], Liberty alone [lrange $only_timing 0 4]"
  }
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  puts $report "block $block [$master getType] $width $height pins [llength $layout_pins]"

  set sets [$cell timing_arc_sets]
  set timed {}
  foreach set $sets {
    dict set timed [[$set from] name] 1
    dict set timed [[$set to] name] 1
  }
  set no_arc [lsort [lmap pin $timing_pins { expr {[dict exists $timed $pin] ? [continue] : $pin} }]]
  if {$no_arc ne [lsort [dict get $untimed $block]]} {
    lappend failed "$block pins without an arc: [llength $no_arc] ([lrange $no_arc 0 5] ...), expected [llength [dict get $untimed $block]]"
  }
  puts $report "untimed $block [llength $no_arc]"

  set picked {}
  foreach role {"Reg Clk to Q" setup} kind {arc check} {
    set found [lsort -index 1 [lmap set $sets {
      expr {[$set role] eq $role ? [list [[$set from] name] [[$set to] name]] : [continue]}
    }]]
    if {![llength $found]} {
      lappend failed "$block has no '$role' arc"
      continue
    }
    lappend picked [concat [lindex $found 0] [list $role $kind]]
  }
  puts $report "arcs $block [llength $sets]"

  # report_edges lists every arc between the two pins; only the delays under the role's own heading count.
  foreach pick $picked {
    lassign $pick from to role kind
    with_output_to_variable edges {report_edges -from u_$block/$from -to u_$block/$to}
    puts $edges
    set heading ""
    set delays {}
    foreach line [split $edges \n] {
      if {[regexp {^\S+ -> \S+ (.+)$} $line -> heading]} {
        continue
      }
      if {$heading eq $role} {
        lappend delays {*}[split [join [regexp -all -inline {[-0-9.]+:[-0-9.]+} $line] :] :]
      }
    }
    if {![llength $delays]} {
      lappend failed "$block reports no $role delay from $from to $to"
      continue
    }
    puts $report "$kind $block $from $to [tcl::mathfunc::max {*}$delays]"
  }
}
close $report
puts [exec cat $out]

if {[llength $failed]} {
  foreach line $failed {
    puts "handoff-read-views: FAIL $line"
  }
  error "handoff-read-views: [llength $failed] faults in the $corner views"
}
puts "handoff-read-views: the $corner views of [join $blocks {, }] read, linked and agree"
