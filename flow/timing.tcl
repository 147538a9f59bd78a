# TIMING CORNERS
# common.tcl has read the slow libraries; the fast ones are read beside them, and each corner
# becomes a scene of its own, so that setup is repaired at SS and hold at FF in one session.
proc load_corners {} {
  global lib_dir platform
  foreach vt {RVT LVT SLVT} {
    foreach lib [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
                     OA_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib \
                     SIMPLE_${vt}_FF_nldm_211120.lib.gz] {
      read_liberty $lib_dir/asap7sc7p5t_$lib
    }
  }
  if {[info exists ::env(EXTRA_LIBS_FF)]} {
    foreach lib $::env(EXTRA_LIBS_FF) {
      read_liberty $lib
    }
  }

  set slow {}
  set fast {}
  foreach lib [get_libs *] {
    set name [get_name $lib]
    if {[regexp {_SS_|_ss$} $name]} {
      lappend slow $name
    } elseif {[regexp {_FF_|_ff$} $name]} {
      lappend fast $name
    }
  }
  # The register file has a typical view alone, which serves both corners with its derate.
  define_scene ss -liberty [concat $slow fakeregfile_128x64]
  define_scene ff -liberty [concat $fast fakeregfile_128x64]
}

# STAGE REPORTS
# Setup is read at SS and hold at FF; paths, limits and the clock go to files named after the stage.
proc report_stage {name} {
  global build_dir
  set reports $build_dir/$name
  puts "== $name"
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -scenes ss -group_path_count 1 -format full_clock_expanded > $reports.setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 1 -format full_clock_expanded > $reports.hold.rpt
  report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $reports.setup_ends.rpt
  report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end > $reports.hold_ends.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
  foreach scene {ss ff} {
    report_clock_latency -scenes $scene
    report_clock_skew -scenes $scene
  }
  puts "limits: [file size $reports.drv.rpt] bytes of violators in $reports.drv.rpt"
}

# EXTRACTION
# The router's own extractor cuts a long straight wire into short pieces and reads it as a distributed
# line. Sign-off's extractor keeps each straight run as one resistor with its coupling capacitance at the
# far end, which read the tile's longest request wires 20 ps slower. Routed wires are therefore extracted
# by that extractor from the stage's DEF, and its SPEF serves both corners, as in sign-off.
proc extract_routed {name {def {}}} {
  global build_dir flow_dir platform
  if {$def eq {}} {
    set def $build_dir/$name.extract.def
    write_def $def
  }
  set spef $build_dir/$name.spef
  file delete -force $spef
  exec env DEF=$def SPEF=$spef PLATFORM_DIR=$platform THREADS=$::env(THREADS) EXTRA_LEFS=$::env(EXTRA_LEFS) \
    $::env(EXTRACT_TOOL) -exit -no_init $flow_dir/extract.tcl > $build_dir/$name.extract.log 2>@1
  if {![file exists $spef]} {
    error "extraction: no $spef; see $build_dir/$name.extract.log"
  }
  if {$def eq "$build_dir/$name.extract.def"} {
    file delete $def
  }
  read_spef $spef
}
