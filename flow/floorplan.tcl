source [file join [file dirname [info script]] common.tcl]

read_verilog $build_dir/1_synth.v
link_design $level
load_timing

# The program's own settings are kept in the database for every later stage.
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}

source $flow_dir/revision_ties.tcl

# AREA
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Scan flops and one hold buffer on every macro input are counted in before the growth allowance.
set db [ord::get_db]
set plain_flop [$db findMaster DFFHQNx1_ASAP7_75t_R]
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_R]
set hold_buffer [$db findMaster $::env(HOLD_BUFFER_CELL)]
proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
set macro_inputs 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      incr macro_inputs
    }
  }
}
set synth_area [cell_area]
set scan_area [expr {$flop_count * ([master_area $scan_flop] - [master_area $plain_flop])}]
set hold_area [expr {$macro_inputs * [master_area $hold_buffer]}]
set cell_budget [expr {($synth_area + $scan_area + $hold_area) * $::env(PLACE_GROWTH)}]
puts [format "floorplan: synthesized cells %.0f um2, scan %.0f, hold %.0f, budget %.0f, macros %.0f" \
  $synth_area $scan_area $hold_area $cell_budget $macro_area]

# OUTLINE AND MACROS
set site_width 0.054
set row_height 0.270
source $flow_dir/$::env(MACRO_PLACEMENT_TCL)

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(ROW_MIN_SEGMENT)

# TRACKS
source $platform/openRoad/make_tracks.tcl

# PINS
source $flow_dir/pins.tcl

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set tap_area [cell_area TAPCELL*]
puts [format "floorplan: core %.2f x %.2f um, planned utilization %.1f%%" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100.0 * ($cell_budget + $tap_area + $macro_area) / $core_area}]]

save_stage 2_floorplan
