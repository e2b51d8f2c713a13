# ============================================================================
# drt.tcl  Detailed route
# ============================================================================

source flow/scripts/load_corners.tcl
source flow/$level/backend.tcl
source flow/scripts/routed.tcl
open_stage 10_grt 1

if {![grt::have_routes]} {
  utl::error FLW 210 "10_grt.odb holds no global route"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer

# Markers of every fourth pass, to see where a slow route stands
detailed_route -output_drc $build_dir/reports/11_drt.drc.rpt -drc_report_iter_step 4 -verbose 1

# The router's own checker should end with no marker. Up to ten are left to
# the ECO stage, which routes their nets again from a new global route and
# stops if any is left. More show a floorplan or global-route fault, which
# no ECO should hide.
set markers [router_markers $build_dir/reports/11_drt.drc.rpt]
utl::info FLW 211 "detailed route: $markers violations"

save_stage 11_drt
if {$markers > 10} {
  utl::error FLW 212 "$markers routing violations; see $build_dir/reports/11_drt.drc.rpt"
} elseif {$markers > 0} {
  utl::warn FLW 213 "$markers routing violations left to the ECO; see $build_dir/reports/11_drt.drc.rpt"
}
