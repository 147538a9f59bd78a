source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/5_place.odb

# TIMING VIEW
# One corner a session, from the SDC without its driving cell, which would count into every arc.
set ::env(SDC_VIEWS) 1
load_timing
estimate_parasitics -placement
write_timing_model -library_name ${level}_[string tolower $corner] $build_dir/${level}_[string tolower $corner].lib

# LAYOUT VIEW
if {$corner eq "SS"} {
  write_abstract_lef $build_dir/$level.lef
}
