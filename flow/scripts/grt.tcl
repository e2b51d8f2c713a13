# ============================================================================
# grt.tcl  Global route and repair on its parasitics
# ============================================================================

source flow/scripts/load_corners.tcl
source flow/$level/backend.tcl
if {[file exists flow/$level/hooks.tcl]} {
  source flow/$level/hooks.tcl
}
open_stage 9_cts 1

# Level steps ahead of the route
if {[info commands grt_edits] ne ""} {
  grt_edits
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists clock_wire_layers]} {
  set_wire_rc -clock -layers $clock_wire_layers
} else {
  set_wire_rc -clock -layer M5
}

# Routes, or finishes an incremental route, and gives the overflow count of
# its congestion report
proc route {report args} {
  utl::teeStringBegin
  global_route -congestion_report_file $report {*}$args
  set log [utl::teeStringEnd]
  set overflow 0
  regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow
  return $overflow
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Detailed routing starts only from a global route without overflow
pin_access
set overflow [route $build_dir/reports/10_grt.congestion.rpt -allow_congestion -verbose]
if {$overflow > 0} {
  utl::error FLW 200 "global route overflow $overflow; see $build_dir/reports/10_grt.congestion.rpt"
}
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
if {[info commands legalize] eq ""} {
  set_placement_padding -global -left 1 -right 1
  proc legalize {} {
    detailed_placement
  }
}

# A level may keep a margin below its slew and capacitance limits
# (repair_design_options in backend.tcl)
if {![info exists repair_design_options]} {
  set repair_design_options {}
}
repair_design {*}$repair_design_options
global_route -start_incremental
legalize
incr overflow [route $build_dir/reports/10_grt.design.rpt -end_incremental -allow_congestion]
estimate_parasitics -global_routing

repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  -repair_tns 100 -verbose
global_route -start_incremental
legalize
incr overflow [route $build_dir/reports/10_grt.timing.rpt -end_incremental -allow_congestion]
estimate_parasitics -global_routing

check_placement -verbose
if {$overflow > 0} {
  utl::error FLW 201 "global route overflow $overflow after repair"
}

# Level steps for the detailed route
if {[info commands grt_route_edits] ne ""} {
  grt_route_edits
}

save_stage 10_grt
