# ============================================================================
# congestion.tcl  Global route of a placed stage, for its overflow
# ============================================================================

source flow/scripts/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "7_dpl"}]
open_stage $stage

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# The routed guides are not kept; the next stages route from placement
global_route -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/$stage.congestion.rpt
