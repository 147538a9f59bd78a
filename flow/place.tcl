source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/4_scan.odb
load_timing
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
source $flow_dir/spares.tcl

# DESIGN REPAIR
# Slew, capacitance and fanout repair also builds the buffer tree of scan_en.
estimate_parasitics -placement
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
improve_placement
check_placement -verbose

save_stage 5_place

# REPORTS
set reports $build_dir/5_place
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 1 -format full_clock_expanded > $reports.worst.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 > $reports.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
foreach {label from to} $::env(REPORT_PATHS) {
  report_checks -path_delay max -from [eval $from] -to [eval $to] -format full_clock_expanded > $reports.$label.rpt
  puts "paths: $label in $reports.$label.rpt"
}

set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  dict incr counts cells
  if {[regexp {_SL$} $master]} {
    dict incr counts slvt
  }
  if {[string match SDFH* $master]} {
    dict incr counts scan_flops
  }
}
puts [format "cells: %d placed, %d scan flops, SLVT %.1f%%" [dict get $counts cells] \
  [dict get $counts scan_flops] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
set scan_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "scan_en: $scan_loads loads on the port's own net"

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $reports.congestion.rpt
