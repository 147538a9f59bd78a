# Worst slack at each pin of the tile's port groups, one line each with the path's endpoint, for
# scripts/flow_margins.py:
#   network_outputs  setup at each network output port
#   network_inputs   hold from each network input port
#   bank_outputs     hold from each bank output into the tile's own registers (the relays' inputs)
# Flat timing (scripts/flat_timing.tcl) and the tile on its partitions' views (scripts/view_timing.tcl)
# write the same names, so that the two can be set side by side. A bank output is named by its bank
# and port; flat, the path runs through the leaf pins behind the port (BOUNDARY), on the views
# through the view's own pin.

proc port_group_network {} {
  return [dict create \
    network_outputs [get_ports {req0_ready req1_ready rsp0_valid rsp0_data[*] rsp1_valid rsp1_data[*]}] \
    network_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*] rsp0_ready rsp1_ready}]]
}

# The worst path of each group, stage by stage, goes to the report beside the file.
proc port_group_line {file group check name path args} {
  global port_group_worst
  if {$path eq ""} {
    puts $file "group $group $check $name none"
  } else {
    set slack [get_property $path slack]
    puts $file "group $group $check $name [format %.1f $slack] [get_full_name [get_property $path endpoint]]"
    if {![dict exists $port_group_worst $group] || $slack < [lindex [dict get $port_group_worst $group] 0]} {
      dict set port_group_worst $group [list $slack $args]
    }
  }
}

# file_name: output; check: max or min; banks: {instance through_pins_proc} pairs, where the proc
# takes a bank and a port and returns the pins that a path from that port passes.
proc port_group_slacks {file_name check banks boundary_file {scene {}}} {
  global port_group_worst
  # In a session of several scenes, each check is read at its own corner's scene.
  set at [expr {$scene eq {} ? {} : [list -scenes $scene]}]
  set port_group_worst [dict create]
  set file [open $file_name w]
  set network [port_group_network]
  foreach port [dict get $network network_outputs] {
    set path [lindex [find_timing_paths -to $port -path_delay $check -group_path_count 1 {*}$at] 0]
    port_group_line $file network_outputs $check [get_full_name $port] $path -to $port {*}$at
  }
  foreach port [dict get $network network_inputs] {
    set path [lindex [find_timing_paths -from $port -path_delay $check -group_path_count 1 {*}$at] 0]
    port_group_line $file network_inputs $check [get_full_name $port] $path -from $port {*}$at
  }
  # The tile's own registers: those outside every partition.
  set ends {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![string match u_bank_* $name] && ![string match u_txn/* $name]} {
      lappend ends $pin
    }
  }
  set in [open $boundary_file]
  set boundary [read $in]
  close $in
  foreach {bank through} $banks {
    dict for {port entry} $boundary {
      if {[lindex $entry 0] ne "output"} {
        continue
      }
      set pins [$through $bank $port [lindex $entry 1]]
      set path [lindex [find_timing_paths -through $pins -to $ends -path_delay $check -group_path_count 1 {*}$at] 0]
      port_group_line $file bank_outputs $check $bank/$port $path -through $pins -to $ends {*}$at
    }
  }
  puts $file "end"
  close $file
  set report [file rootname $file_name].rpt
  file delete $report
  dict for {group worst} $port_group_worst {
    set out [open $report a]
    puts $out "Worst path of $group ($check)"
    close $out
    report_checks {*}[lindex $worst 1] -path_delay $check -format full_clock_expanded -digits 1 >> $report
  }
}

# Named paths, stage by stage, for setting one session beside the other: PORT_PATHS holds entries
# CHECK:OPTION:NAME, such as max:-to:rsp0_data[30] or min:-through:u_bank_se/evt_data[19]. A name with
# a slash is a partition pin.
proc port_paths_report {file_name check {scene {}}} {
  set at [expr {$scene eq {} ? {} : [list -scenes $scene]}]
  file delete $file_name
  if {![info exists ::env(PORT_PATHS)]} {
    return
  }
  foreach entry $::env(PORT_PATHS) {
    lassign [split $entry :] path_check option name
    if {$path_check ne $check} {
      continue
    }
    set objects [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    set out [open $file_name a]
    puts $out "Path $entry"
    close $out
    report_checks $option $objects -path_delay $check {*}$at -format full_clock_expanded -digits 1 >> $file_name
  }
}
