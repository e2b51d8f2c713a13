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
# Hold buffer placement
# ----------------------------------------------------------------------------
# Where a level sets hold_smoothing_passes, every hold buffer (hold*) moves to
# the midpoint of its driver and the centre of its loads, in that many
# passes so that a chain straightens, before the legalizer places it. Hold
# repair puts a new buffer where its net's pins lie, and the legalizer then
# moves it to a free site, so that a chain on a port path can cross its own
# path several times (run record Allocator of Release 1.1: Tree and Global
# Route).
proc pin_point_of {term} {
  if {[catch {$term getInst} inst]} {
    set box [[lindex [$term getBPins] 0] getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc smooth_hold_buffers {passes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  set moves 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $buffers {
      set in [[$inst findITerm A] getNet]
      set out [[$inst findITerm Y] getNet]
      if {$in eq "NULL" || $out eq "NULL"} continue
      set driver {}
      foreach term [$in getITerms] {
        if {[$term isOutputSignal]} { set driver [pin_point_of $term] }
      }
      foreach term [$in getBTerms] { set driver [pin_point_of $term] }
      set loads {}
      foreach term [$out getITerms] {
        if {[$term isInputSignal]} { lappend loads [pin_point_of $term] }
      }
      foreach term [$out getBTerms] { lappend loads [pin_point_of $term] }
      if {$driver eq {} || ![llength $loads]} continue
      set lx 0.0
      set ly 0.0
      foreach point $loads {
        set lx [expr {$lx + [lindex $point 0]}]
        set ly [expr {$ly + [lindex $point 1]}]
      }
      set tx [expr {round(([lindex $driver 0] + $lx / [llength $loads]) / 2.0)}]
      set ty [expr {round(([lindex $driver 1] + $ly / [llength $loads]) / 2.0)}]
      lassign [pin_point_of [$inst findITerm A]] cx cy
      if {abs($tx - $cx) + abs($ty - $cy) > 2 * $dbu} {
        set box [$inst getBBox]
        $inst setLocation [expr {$tx - [$box getDX] / 2}] [expr {$ty - [$box getDY] / 2}]
        incr moves
      }
    }
  }
  utl::info FLW 353 "[llength $buffers] hold buffers, $moves moves in $passes passes"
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
if {[info exists hold_smoothing_passes]} {
  smooth_hold_buffers $hold_smoothing_passes
}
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
