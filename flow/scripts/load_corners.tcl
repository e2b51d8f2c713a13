# ============================================================================
# load_corners.tcl  Slow and fast corners for the stages from CTS
# ============================================================================

set level        $::env(LEVEL)
set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set dont_use_cells $::env(DONT_USE_CELLS)

source flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow is SS with the one RC set of the kit, fast is FF. The memories have
# one typical view, which serves both.
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast

foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# ----------------------------------------------------------------------------
# Stage input and output
# ----------------------------------------------------------------------------
# As in load.tcl, a warning while the constraints are read stops the stage.
# After the tree the SDC counts its port budgets from the registers' mean
# arrival, which needs clock_tree_built before it is read.
proc read_constraints {} {
  global level
  utl::teeStringBegin
  read_sdc constraints/$level.sdc
  set sdc_log [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $sdc_log warning]} {
    utl::error FLW 101 "constraints/$level.sdc: $warning"
  }

  # The flow's own mode leaves scan_en free for the shift paths' hold
  # repair. It changes only between shift and capture, so its paths get the
  # 10 ns shift period, else setup repair chases the clock gates' enables.
  # Sign-off holds it constant, so no hold check starts from it. Hold repair
  # here buffered the enable tree, and the ECO's route then stopped on an SE
  # pin without access (DRT-1231).
  if {$::sdc_mode eq "flow"} {
    set_max_delay 10000 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
  }

  # Repair-only additions of the level (settings.tcl)
  if {[llength [info procs level_flow_constraints]]} {
    level_flow_constraints
  }
}

proc open_stage {name {clock_tree_built 0}} {
  global build_dir platform_dir dont_use_cells
  read_db $build_dir/$name.odb
  if {$clock_tree_built} {
    set ::clock_tree_built 1
  }
  source $platform_dir/setRC.tcl
  read_constraints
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
  report_corners $name
}

# Setup and hold of each corner, beside the worst figures of report_stage
proc report_corners {name} {
  global build_dir
  set figures {}
  foreach corner {slow fast} {
    lappend figures ${corner}_setup_ps [format %.1f [sta::worst_slack -corner $corner -max]]
    lappend figures ${corner}_tns_ps   [format %.1f [sta::total_negative_slack -corner $corner -max]]
    lappend figures ${corner}_hold_ps  [format %.1f [sta::worst_slack -corner $corner -min]]
  }
  set metrics [open $build_dir/reports/$name.metrics a]
  foreach {key value} $figures {
    puts $metrics "$key $value"
  }
  close $metrics
  utl::info FLW 141 "corner figures: $figures"
}

