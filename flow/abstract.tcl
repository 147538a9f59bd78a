source [file join [file dirname [info script]] common.tcl]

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
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
write_timing_model -library_name ${level}_[string tolower $corner] $build_dir/${level}_[string tolower $corner].lib

# LAYOUT VIEW
# Shapes keep their own outline (a bloat of one). Grown and merged outlines hid a pin's own wire on the
# next track as another net's, and the top's router left those nets open.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_factor 1 $build_dir/$level.lef
}
