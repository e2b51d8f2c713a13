# ============================================================================
# dpl.tcl  Top detailed placement and setup repair
# ============================================================================

source flow/scripts/load.tcl
source flow/tp_top/fences.tcl
open_stage 6_gpl

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock M4-$max_routing_layer

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
# No placement padding: with fences, detailed_placement crashes in its
# padding check (signal 11 in PlacementDRC::checkPadding). Repair buffers on
# nets that cross a partition start on top of it, so fenced cells are first
# pulled into their fence.
adopt_into_fences
pull_into_fences
detailed_placement -max_displacement {54 54}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical and setup repair
# ----------------------------------------------------------------------------
# Moving cells into their fences stretches some nets, so the repairs run on
# legal positions. Their buffers then join a fence before legalization, which
# moves some of them again, hence a second round.
foreach round {1 2} {
  repair_design
  repair_timing -setup -repair_tns 100
  adopt_into_fences
  pull_into_fences
  detailed_placement -max_displacement {54 54}
  estimate_parasitics -placement
}

check_placement -verbose
estimate_parasitics -placement

save_stage 7_dpl

# Mirroring in a session of its own, for repeatable results (mirror.tcl)
source flow/scripts/mirror.tcl
mirror_stage 7_dpl 0 {}
