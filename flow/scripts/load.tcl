# ============================================================================
# load.tcl  Libraries, settings and database for one stage
# ============================================================================

set level        $::env(LEVEL)
set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set dont_use_cells $::env(DONT_USE_CELLS)

source flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Slow corner libraries
# ----------------------------------------------------------------------------
source $platform_dir/liberty_suppressions.tcl

foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Stage input and output
# ----------------------------------------------------------------------------
# A warning while the constraints are read (an object that matches nothing,
# most often) stops the stage, so that no stage runs on half its constraints.
proc open_stage {name} {
  global build_dir level platform_dir dont_use_cells
  read_db $build_dir/$name.odb

  utl::teeStringBegin
  read_sdc constraints/$level.sdc
  set sdc_log [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $sdc_log warning]} {
    utl::error FLW 101 "constraints/$level.sdc: $warning"
  }

  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

proc save_stage {name} {
  global build_dir
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
  }
  write_db $build_dir/$name.odb
  source flow/scripts/report.tcl
  report_stage $name
}
