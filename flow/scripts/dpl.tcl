# ============================================================================
# dpl.tcl  Detailed placement and setup repair
# ============================================================================

source flow/scripts/load.tcl
open_stage 6_gpl

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock M4-$max_routing_layer

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
repair_timing -setup -repair_tns 100

detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 7_dpl

# Mirroring in a session of its own, for repeatable results (mirror.tcl)
source flow/scripts/mirror.tcl
mirror_stage 7_dpl 0 {}
