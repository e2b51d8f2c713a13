# ============================================================================
# mirror_session.tcl  optimize_mirroring on a saved stage (see mirror.tcl)
# ============================================================================

set stage $::env(MIRROR_STAGE)
if {$::env(MIRROR_TREE)} {
  source flow/scripts/load_corners.tcl
  open_stage $stage 1
} else {
  source flow/scripts/load.tcl
  open_stage $stage
}

# The stage's own wire model, so that the stage's report reads as its own
if {$::env(MIRROR_CLOCK_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(MIRROR_CLOCK_LAYER)
}

optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage $stage
