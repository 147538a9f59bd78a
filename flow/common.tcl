# LEVEL AND SETTINGS
set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(LEVEL_BUILD)
set platform $::env(PLATFORM_DIR)
source $flow_dir/settings/$level.tcl
set_thread_count $::env(THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}

# LIBRARIES
# The slow corner unless CORNER names another (TT, FF); the register file has one typical view.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach lib [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                   SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
# The partitions' views are named for the slow corner and follow CORNER.
foreach lib $::env(EXTRA_LIBS) {
  read_liberty [regsub {_ss\.lib$} $lib _[string tolower $corner].lib]
}

# The level's constraints, the flow's own margins beyond them (FLOW_MARGINS) and the ECO stage's
# (ECO_MARGINS), which never go into a timing view that a partition hands on.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  foreach margins {FLOW_MARGINS ECO_MARGINS} {
    if {[info exists ::env($margins)] && $::env($margins) ne "" && ![info exists ::env(SDC_VIEWS)]} {
      source $::env($margins)
    }
  }
}

proc load_timing {} {
  global platform
  read_constraints
  source $platform/setRC.tcl
  # The platform's clock wire value is M3-like; the tree is routed on M5 and above.
  set_wire_rc -clock -layer M5
  # The platform gives M8 and M9 no resistance; these are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICGx*DC*}
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

proc cell_area {{filter {}}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {$filter ne {} && ![string match $filter [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}
