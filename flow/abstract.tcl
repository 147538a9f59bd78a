source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl

# The routed partition once it exists, else the placed one (ABSTRACT_SOURCE).
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "5_place"}]
read_db $build_dir/$source.odb

# TIMING VIEW
# One corner a session, from the SDC without its driving cell, which would count into every arc.
set ::env(SDC_VIEWS) 1
if {$source eq "5_place"} {
  load_timing
  estimate_parasitics -placement
} else {
  # Behind the tree the port budgets count from its mean arrival, and the view carries the
  # tree's own latency for the top to balance against.
  set ::clock_tree_built 1
  load_timing
  set_propagated_clock [all_clocks]
  extract_routed ${source}_[string tolower $corner] $build_dir/$source.def
}
write_timing_model -library_name ${level}_[string tolower $corner] $build_dir/${level}_[string tolower $corner].lib

# LAYOUT VIEW
# Every layer that the partition uses is closed over its whole outline, pins apart, so the top routes
# in the channels and on M7 only and never beside a partition wire that the partition's own sign-off
# did not see.
# The closed layers are cut back to the outline, where they overhang it by the supply straps' ends,
# since a pin on the edge can then only be reached through the partition; only the straps' own ends
# beyond the outline stay closed.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.part.lef
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
  set overhangs [dict create]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        foreach part [list \
            [list $x0 $y0 $x1 [expr {min($y1, $die_y0)}]] [list $x0 [expr {max($y0, $die_y1)}] $x1 $y1] \
            [list $x0 $y0 [expr {min($x1, $die_x0)}] $y1] [list [expr {max($x0, $die_x1)}] $y0 $x1 $y1]] {
          lassign $part a0 b0 a1 b1
          if {$a1 > $a0 && $b1 > $b0} {
            dict lappend overhangs $layer [format "     RECT  %.3f %.3f %.3f %.3f ;" \
              [expr {$a0 / double($dbu)}] [expr {$b0 / double($dbu)}] [expr {$a1 / double($dbu)}] [expr {$b1 / double($dbu)}]]
          }
        }
      }
    }
  }
  set width [expr {($die_x1 - $die_x0) / double($dbu)}]
  set height [expr {($die_y1 - $die_y0) / double($dbu)}]
  set in [open $build_dir/$level.part.lef]
  set out [open $build_dir/$level.lef w]
  set in_obs 0
  set layer {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s+OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s+END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> name]} {
      if {$layer ne {} && [dict exists $overhangs $layer]} {
        puts $out [join [dict get $overhangs $layer] "\n"]
      }
      set layer $name
    } elseif {$in_obs && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      set line [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] \
        [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    }
    if {!$in_obs && $layer ne {}} {
      if {[dict exists $overhangs $layer]} {
        puts $out [join [dict get $overhangs $layer] "\n"]
      }
      set layer {}
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $build_dir/$level.part.lef
}
