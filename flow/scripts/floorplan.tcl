# ============================================================================
# floorplan.tcl  Core, macros and pins of a partition
# ============================================================================

source flow/scripts/load.tcl
open_stage 1_synth

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core from the synthesized area
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Rounded up to whole sites and rows, so the utilization ends just below target
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width  [expr {ceil(sqrt($core_target / $core_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $core_aspect / $row_height) * $row_height}]

# A level whose outline is frozen keeps it, and the utilization follows
if {[info exists core_size]} {
  lassign $core_size core_width core_height
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

utl::info FLW 110 [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site [$site getName] \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros and their keep-outs
# ----------------------------------------------------------------------------
source flow/$level/floorplan_macros.tcl

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source flow/$level/floorplan_pins.tcl

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
# Synthesis ties every constant to one cell, which is split into local ties
source flow/scripts/ties.tcl
foreach net [tie_nets] {
  split_tie_net $net 16
}

save_stage 2_floorplan
