set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)
file mkdir $out

proc boundary {folder} {
  set file [open $folder/boundary.tcl]
  set pins [read $file]
  close $file
  return $pins
}

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# LIBRARIES
# One corner a session: SS for setup, FF for hold. The register file has a typical view alone.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach lib [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                   SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# NETLISTS
# The partitions' netlists define their modules, so the tile links flat through them.
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier lock_tile

# PARASITICS
read_spef $::env(TOP_SPEF)
set partitions $::env(PARTITIONS)
foreach {instance folder} $partitions {
  read_spef -path $instance $folder/final.spef
}

# CONSTRAINTS
# Before the tile has its tree, its clock nets are unbuffered and would swamp every figure. The top's
# clock then stays ideal, and each partition's tree root is cut from the top's net in this session and
# gets a clock of its own, with the same waveform and uncertainty, as if a top tree of no delay fed it.
set top_tree $::env(TOP_TREE)
if {$top_tree} {
  set ::clock_tree_built 1
}
set sdc constraints/lock_tile.$mode.sdc
read_sdc $sdc
set core_clock [get_clocks clk]
set period [get_property $core_clock period]
set roots {}
if {$top_tree} {
  set_propagated_clock [all_clocks]
} else {
  foreach {instance folder} $partitions {
    set pins {}
    foreach pin [lindex [dict get [boundary $folder] clk] 1] {
      lassign [split $pin /] cell terminal
      set iterm [[[ord::get_db_block] findInst $instance/$cell] findITerm $terminal]
      $iterm disconnect
      lappend pins [get_pins $instance/$pin]
    }
    set name clk_$instance
    create_clock -name $name -period $period $pins
    set_propagated_clock [get_clocks $name]
    lappend roots $name
  }
  # The SDC's uncertainty lines, applied again to the clocks made here.
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) \[all_clocks\]$} $line -> check value]} {
      set_clock_uncertainty -$check $value [get_clocks $roots]
    }
  }
  close $file
}

# REGIONS
set contexts {}
foreach {instance folder} $partitions {
  lappend contexts $instance
}
proc region {name} {
  global contexts
  foreach context $contexts {
    if {[string match $context/* $name]} {
      return $context
    }
  }
  return top
}
set starts [dict create]
set ends [dict create]
foreach pin [all_registers -clock_pins] {
  dict lappend starts [region [get_full_name $pin]] $pin
}
foreach pin [all_registers -data_pins] {
  dict lappend ends [region [get_full_name $pin]] $pin
}
set clock_ports [get_ports {clk ring_clk}]
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    dict lappend starts top $port
  }
}
foreach port [all_outputs] {
  dict lappend ends top $port
}

# REPORTS
# Setup is read at SS and hold at FF. Lines of summary.txt are read by scripts/flat_report.py, and
# the last line says that the session ended.
set check [expr {$corner eq "SS" ? "max" : "min"}]
set kind [expr {$corner eq "SS" ? "setup" : "hold"}]
set summary [open $out/summary.txt w]
puts $summary "session $mode $corner top_tree $top_tree roots [llength $roots]"

set worst [worst_slack -$check]
set total [total_negative_slack -$check]
set violators [llength [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts $summary "worst $mode $corner $kind slack [format %.1f $worst] tns [format %.1f $total] violating $violators"
report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded -fields {slew capacitance} -digits 1 > $out/worst.rpt

proc boundary_paths {from_region to_region} {
  global starts ends check kind mode corner summary out
  if {![dict exists $starts $from_region] || ![dict exists $ends $to_region]} {
    puts $summary "boundary $mode $corner $kind $from_region $to_region none"
    return
  }
  set paths [find_timing_paths -from [dict get $starts $from_region] -to [dict get $ends $to_region] \
    -path_delay $check -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $summary "boundary $mode $corner $kind $from_region $to_region none"
    return
  }
  set path [lindex $paths 0]
  puts $summary "boundary $mode $corner $kind $from_region $to_region slack [format %.1f [get_property $path slack]]\
    from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  report_checks -from [dict get $starts $from_region] -to [dict get $ends $to_region] -path_delay $check \
    -format full_clock_expanded -digits 1 >> $out/boundaries.rpt
}
file delete $out/boundaries.rpt
foreach context $contexts {
  boundary_paths top $context
  boundary_paths $context top
}
foreach context $contexts {
  foreach other $contexts {
    if {$other ne $context} {
      boundary_paths $context $other
    }
  }
}

# PORT TIMES
# Arrival and required time at the pins just inside each partition port, for the budget table: the
# latest arrival and earliest requirement for setup, the earliest arrival and latest requirement for
# hold, where the slack is the arrival less the requirement.
set sign [expr {$check eq "max" ? 1 : -1}]
set pick [expr {$check eq "max" ? "max" : "min"}]
set other [expr {$check eq "max" ? "min" : "max"}]
foreach {instance folder} $partitions {
  dict for {port entry} [boundary $folder] {
    lassign $entry direction pins
    if {$port eq "clk"} {
      continue
    }
    set arrival {}
    set required {}
    foreach name $pins {
      set pin [get_pins $instance/$name]
      foreach edge {rise fall} {
        set at [get_property $pin arrival_${check}_$edge]
        set slack [get_property $pin slack_${check}_$edge]
        if {$at ne "" && abs($at) < 1e20} {
          lappend arrival $at
        }
        if {$at ne "" && $slack ne "" && abs($slack) < 1e20 && abs($at) < 1e20} {
          lappend required [expr {$at + $sign * $slack}]
        }
      }
    }
    set first [expr {[llength $arrival] ? [format %.1f [tcl::mathfunc::$pick {*}$arrival]] : "none"}]
    set need [expr {[llength $required] ? [format %.1f [tcl::mathfunc::$other {*}$required]] : "none"}]
    puts $summary "port $mode $corner $instance $port $direction arrival $first required $need"
  }
}

# CLOCKS
# Clock arrival at every register clock pin, early and late, from the text of report_arrival, which
# honours ideal clocks. Macros are left out, as the sign-off's latency figures do.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock $early $late]
  }
  return {}
}
set latency [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  set times [clock_arrival $pin]
  if {$times eq {}} {
    continue
  }
  dict lappend latency "[region [get_full_name $pin]] [lindex $times 0]" [lrange $times 1 2]
}
dict for {where pairs} $latency {
  set early [lmap pair $pairs {lindex $pair 0}]
  set late [lmap pair $pairs {lindex $pair 1}]
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pairs])}]
  puts $summary "latency $mode $corner $where pins [llength $pairs] early [format %.1f [tcl::mathfunc::min {*}$early]]\
    late_min [format %.1f [tcl::mathfunc::min {*}$late]] late [format %.1f [tcl::mathfunc::max {*}$late]]\
    mean [format %.1f $mean]"
}
foreach {instance folder} $partitions {
  set pin [get_pins $instance/[lindex [dict get [boundary $folder] clk] 1 0]]
  set times [clock_arrival $pin]
  puts $summary "root $mode $corner $instance [expr {$times eq {} ? "none" : [format %.1f [lindex $times 2]]}]"
}
report_clock_latency -digits 1 > $out/clock_latency.rpt

# PORT GROUPS
# Each network port's and bank output's worst slack, for the flow's margins (scripts/flow_margins.py).
source [file join [file dirname [info script]] port_groups.tcl]
proc flat_through {bank port leaf_pins} {
  return [lmap name $leaf_pins {get_pins $bank/$name}]
}
set banks {}
set bank_folder {}
foreach {instance folder} $partitions {
  if {[string match u_bank_* $instance]} {
    lappend banks $instance flat_through
    set bank_folder $folder
  }
}
port_group_slacks $out/groups.txt $check $banks $bank_folder/boundary.tcl
port_paths_report $out/paths.rpt $check

# REFERENCE
# The register that the network budgets count from, and the clock's early and late arrival at it and at
# each partition's clock pin, for the flow's margins (scripts/flow_margins.py).
set reference [lindex [at_mean_arrival clk] end]
set file [open $out/reference.txt w]
puts $file "reference $check [region [get_full_name $reference]] [get_full_name $reference]\
  [join [lmap value [lrange [clock_arrival $reference] 1 2] {format %.1f $value}]]"
foreach {instance folder} $partitions {
  set pin [get_pins $instance/[lindex [dict get [boundary $folder] clk] 1 0]]
  puts $file "partition $check $instance [join [lmap value [lrange [clock_arrival $pin] 1 2] {format %.1f $value}]]"
}
close $file
report_clock_skew -[expr {$check eq "max" ? "setup" : "hold"}] -digits 1 > $out/clock_skew.rpt
puts $summary "end"
close $summary
