# ============================================================================
# mirror.tcl  Mirroring of a saved stage in a session of its own
# ============================================================================

# optimize_mirroring turned one cell of the allocator differently in two
# tree stages that had run the same commands on the same database, in
# sessions that had repaired timing before it; the databases up to its call
# were equal. Run in sessions that had only read the database, it gave equal
# results at 6 and at 1 thread (run record Allocator Static Drop, section
# Repeatability). A stage that mirrors therefore saves its database and
# calls mirror_stage, which runs flow/scripts/mirror_session.tcl on it in a
# new session; that session saves the stage again.
#
# stage        database name in the build folder (7_dpl, 9_cts)
# tree         1 where the stage has built the clock tree: both corners
#              (load_corners.tcl) and the constraints of a built tree
# clock_layer  layer whose RC the stage gives the clock wires, or empty
proc mirror_stage {stage tree clock_layer} {
  global build_dir
  set ::env(MIRROR_STAGE)       $stage
  set ::env(MIRROR_TREE)        $tree
  set ::env(MIRROR_CLOCK_LAYER) $clock_layer
  exec [info nameofexecutable] -no_init -no_splash -exit -threads [ord::thread_count] \
    -log $build_dir/logs/${stage}_mirror.log flow/scripts/mirror_session.tcl
  utl::info FLW 345 "$stage mirrored in a session of its own; see $build_dir/logs/${stage}_mirror.log"
}
