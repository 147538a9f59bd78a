# Worst setup and hold slack of the paths from the inputs and to the outputs, one line each.
proc port_slacks {file_name} {
  set file [open $file_name w]
  foreach check {max min} {
    foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
      set from_to [expr {$direction eq "in" ? "-from" : "-to"}]
      set path [lindex [find_timing_paths $from_to $ports -path_delay $check -sort_by_slack -group_path_count 1] 0]
      if {$path eq ""} {
        puts $file "slack $check $direction none"
      } else {
        puts $file "slack $check $direction [format %.1f [get_property $path slack]]"
      }
    }
  }
  close $file
}
