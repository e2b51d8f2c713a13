# ============================================================================
# gpl.tcl  Global placement and electrical repair
# ============================================================================

source flow/scripts/load.tcl
open_stage 5_taps

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Synthesis buffers go first, so that the timing-driven placer and repair
# build their own; every port then gets one buffer at its pin
remove_buffers
buffer_ports

global_placement -timing_driven -routability_driven \
  -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
repair_design
estimate_parasitics -placement

save_stage 6_gpl
