set sdc $::env(SDC_SOURCE)
set out $::env(OUT)

# The constraints are read as the sign-off reads them, with every flow variant off.
unset -nocomplain ::env(SDC_SCAN_FREE) ::env(SDC_VIEWS)
source [file join [file dirname [info script]] .. flow common.tcl]

# MEAN CLOCK ARRIVAL
# The routed level with its own parasitics, at this corner alone. The parasitics come first, as in
# the sign-off, since the constraints pick their reference register when they are read.
read_db $build_dir/8_final.odb
read_spef $build_dir/8_final.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# For every clock, the mean arrival over its registers, and the early and late arrival at the
# register nearest that mean, which is the reference the timer counts the port budgets from.
set mean {}
set early {}
set late {}
set reference_pin {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set arrival [mean_clock_arrival $name]
  if {$arrival <= 0} {
    error "handoff-sdc: no register arrival for $name in $build_dir/8_final.odb"
  }
  dict set mean $name [format %.1f $arrival]
  set words [at_mean_arrival $name]
  set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  if {$pin eq "" || [lsearch $words -reference_pin] < 0} {
    error "handoff-sdc: no reference register for $name"
  }
  with_output_to_variable report {report_arrival -digits 3 $pin}
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> first last]} {
    error "handoff-sdc: no rising arrival of $name at [get_full_name $pin]: $report"
  }
  dict set reference_pin $name [get_full_name $pin]
  dict set early $name [format %.1f $first]
  dict set late $name [format %.1f $last]
}

# Worst port slacks under the committed constraints, for the read-back to compare against.
source [file join [file dirname [info script]] port_slacks.tcl]
port_slacks $::env(SLACKS)
set file [open $::env(SLACKS) a]
foreach clock [dict keys $mean] {
  puts $file "spread $clock [format %.1f [expr {[dict get $late $clock] - [dict get $early $clock]}]]"
}
close $file

# PORT NAMES
# Every bus of the level, so that a whole bus is written as NAME[*].
set bus_width {}
foreach port [concat [all_inputs] [all_outputs]] {
  set port_name [get_full_name $port]
  if {[regexp {^(.+)\[[0-9]+\]$} $port_name -> base]} {
    dict incr bus_width $base
  }
}

proc port_names {objects} {
  lmap port $objects { get_full_name $port }
}

proc compact_ports {names} {
  global bus_width
  set seen {}
  set words {}
  foreach name $names {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> base]} {
      dict incr seen $base
    }
  }
  set written {}
  foreach name $names {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> base] && [dict get $seen $base] == [dict get $bus_width $base]} {
      if {$base ni $written} {
        lappend words "$base\[*\]"
        lappend written $base
      }
    } else {
      lappend words $name
    }
  }
  return $words
}

# TRANSLATION
# The source is walked command by command in an interpreter of its own. Object queries come back as
# tagged words, so that each SDC command can be written out with plain names and numbers, and the
# port delays against the mean arrival get that arrival added.
set reader [interp create]
set lines {}
set latency {}
set announced {}

proc emit {line} {
  global lines
  lappend lines $line
}

proc objects {kind args} {
  switch -- $kind {
    ports {
      set found [get_ports -quiet {*}$args]
      if {![llength $found]} {
        error "handoff-sdc: get_ports $args matches nothing"
      }
      return [list ports [join $args] [port_names $found]]
    }
    all_inputs { return [list all_inputs {} [port_names [all_inputs]]] }
    all_outputs { return [list all_outputs {} [port_names [all_outputs]]] }
    clocks {
      if {![llength [get_clocks -quiet {*}$args]]} {
        error "handoff-sdc: get_clocks $args matches nothing"
      }
      return [list clocks [join $args] {}]
    }
    all_clocks { return [list all_clocks {} {}] }
    lib_cells {
      if {![llength [get_lib_cells -quiet {*}$args]]} {
        error "handoff-sdc: get_lib_cells $args matches nothing"
      }
      return [list lib_cells [join $args] {}]
    }
  }
}

proc difference {list remove} {
  set names [lmap name [lindex $list 2] { expr {$name in [lindex $remove 2] ? [continue] : $name} }]
  return [list explicit {} $names]
}

# The timer adds a clock's source latency to every port delay on it, and the mean arrival already
# holds it. An output's external register captures at the mean arrival, so its delay moves the
# other way.
proc shift {clock command} {
  global mean latency
  set source [expr {[dict exists $latency $clock] ? [dict get $latency $clock] : 0}]
  set shift [expr {[dict get $mean $clock] - $source}]
  expr {$command eq "set_input_delay" ? $shift : -$shift}
}

# The timer counts the committed budgets from the register nearest the mean and derates that
# register's clock path like any other. The plain numbers leave the derate out, and the comment
# written here says how much it was.
proc at_mean {clock} {
  global mean early late reference_pin announced corner latency
  if {![dict exists $mean $clock]} {
    error "handoff-sdc: no mean arrival for $clock"
  }
  if {$clock ni $announced} {
    lappend announced $clock
    set source [expr {[dict exists $latency $clock] ? [dict get $latency $clock] : 0}]
    set shift [format %.1f [shift $clock set_input_delay]]
    emit "# The port budgets on $clock count from its mean arrival at the level's registers, [dict get $mean $clock] ps at $corner"
    if {$source != 0} {
      emit "# in the routed layout. The timer adds the $source ps source latency itself, so input delays below are"
      emit "# the budget plus $shift ps, and output delays the budget less $shift ps."
    } else {
      emit "# in the routed layout. Input delays below are the budget plus $shift ps, and output delays the budget"
      emit "# less $shift ps."
    }
    emit "# The committed constraints take the register nearest the mean as the reference,"
    emit "# [dict get $reference_pin $clock],"
    emit "# and the timer derates its clock path, which puts it at [dict get $early $clock] ps early and [dict get $late $clock] ps late."
  }
  return [list -clock $clock -mean_arrival $clock]
}

proc is_object {word} {
  expr {[llength $word] == 3 && [lindex $word 0] in {ports all_inputs all_outputs clocks all_clocks lib_cells explicit}}
}

proc write_object {word} {
  lassign $word kind patterns names
  switch -- $kind {
    ports { return "\[get_ports {$patterns}\]" }
    explicit { return "\[get_ports {[join [compact_ports $names]]}\]" }
    clocks { return "\[get_clocks {$patterns}\]" }
    lib_cells { return "\[get_lib_cells {$patterns}\]" }
    default { return "\[$kind\]" }
  }
}

proc is_number {word} {
  string is double -strict $word
}

proc sdc_command {command args} {
  global latency
  set words {}
  set reference ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-mean_arrival"} {
      incr index
      set reference [lindex $args $index]
      continue
    }
    lappend words $word
  }
  if {$command eq "set_clock_latency" && [lindex $words 0] eq "-source"} {
    lassign [lindex $words end] kind patterns
    foreach name $patterns {
      dict set latency $name [lindex $words 1]
    }
  }
  if {$reference ne ""} {
    set words [lmap word $words {
      expr {[is_number $word] ? [format %.1f [expr {$word + [shift $reference $command]}]] : $word}
    }]
  }
  set text $command
  foreach word $words {
    if {[is_object $word]} {
      append text " [write_object $word]"
    } elseif {[is_number $word] || [regexp {^-[a-z_]+$} $word] || [regexp {^[A-Za-z0-9_]+$} $word]} {
      append text " $word"
    } else {
      error "handoff-sdc: '$word' in $command is neither a number, an option nor a name"
    }
  }
  emit $text
}

foreach {name kind} {get_ports ports all_inputs all_inputs all_outputs all_outputs get_clocks clocks
                     all_clocks all_clocks get_lib_cells lib_cells} {
  interp alias $reader $name {} objects $kind
}
interp alias $reader delete_from_list {} difference
interp alias $reader at_mean_arrival {} at_mean
foreach command {create_clock set_clock_latency set_clock_uncertainty set_timing_derate set_case_analysis
                 set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_min_delay
                 set_false_path set_multicycle_path set_clock_groups} {
  interp alias $reader $command {} sdc_command $command
}
# The helper is the sign-off installation's; its one use here, at_mean_arrival, is answered above.
interp eval $reader {
  rename source {}
  proc source {file} {
    if {$file ne "/opt/signoff/sdc.tcl"} { error "handoff-sdc: the constraints source $file" }
  }
}

# Comments are kept where a reader can still act on them; those about the flow's variables are not.
proc walk {script {depth 0}} {
  global reader
  set command ""
  foreach line [split $script \n] {
    if {$command eq "" && [regexp {^\s*#} $line]} {
      if {![regexp {SDC_[A-Z_]+|::env} $line]} {
        emit [string trim $line]
      }
      continue
    }
    if {$command eq "" && [string trim $line] eq ""} {
      if {$depth == 0} {
        emit ""
      }
      continue
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*if\s} $command]} {
      walk_if [string trim $command]
    } else {
      interp eval $reader $command
    }
    set command ""
  }
  if {$command ne ""} {
    error "handoff-sdc: incomplete command at the end: $command"
  }
}

# An if with an optional else, as the constraint sets write it.
proc walk_if {command} {
  global reader
  set condition [lindex $command 1]
  set body [lindex $command 2]
  set otherwise ""
  if {[llength $command] == 5 && [lindex $command 3] eq "else"} {
    set otherwise [lindex $command 4]
  } elseif {[llength $command] != 3} {
    error "handoff-sdc: unexpected if: $command"
  }
  if {[interp eval $reader [list expr $condition]]} {
    walk $body 1
  } else {
    walk $otherwise 1
  }
}

set file [open $sdc]
set text [read $file]
close $file
walk $text

# The budgets above assume the built tree.
emit ""
emit "# CLOCK TREE"
emit "set_propagated_clock \[all_clocks\]"

# OUTPUT
# Runs of blank lines from dropped commands are closed up.
set file [open $out w]
puts $file "# Generated by scripts/handoff_sdc.tcl from $sdc and build/$level/8_final at $corner. Do not edit."
set blank 1
foreach line $lines {
  if {$line eq ""} {
    if {!$blank} {
      puts $file ""
    }
    set blank 1
  } else {
    puts $file $line
    set blank 0
  }
}
close $file
foreach clock [dict keys $mean] {
  puts "handoff-sdc: $clock mean [dict get $mean $clock] early [dict get $early $clock] late [dict get $late $clock] at [dict get $reference_pin $clock]"
}
puts "handoff-sdc: wrote $out"
