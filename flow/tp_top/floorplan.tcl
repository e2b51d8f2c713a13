# ============================================================================
# floorplan.tcl  Top die, partitions, fences and pins
# ============================================================================

source flow/scripts/load.tcl
source flow/tp_top/fences.tcl
open_stage 1_synth

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc inst_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Rounds up to a multiple of step
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Die from the partitions
# ----------------------------------------------------------------------------
set slice [[ord::get_db] findMaster tp_slice]
set alloc [[ord::get_db] findMaster tp_alloc]
set slice_width  [to_um [$slice getWidth]]
set slice_height [to_um [$slice getHeight]]
set alloc_width  [to_um [$alloc getWidth]]
set alloc_height [to_um [$alloc getHeight]]

# The height is the stack of strip, slices, band and channels. The width is
# the slices, or the band if it is wider, with a station column on each side,
# and the columns widen until the die meets the height to width limit. The
# core snaps to 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows
# and M4 tracks).
set slices_width [expr {2 * $slice_width + $center_channel}]
set inner_width  [expr {max($slices_width, $alloc_width)}]
set stack_height [expr {2 * $slice_height + $alloc_height + 2 * $band_channel}]
set core_height  [snap [expr {$strip_height + $stack_height}] 2.16]
set die_height   [expr {$core_height + 2 * $core_margin}]
set core_width   [snap [expr {max(2 * $column_width + $inner_width,
                                  $die_height / $max_aspect - 2 * $core_margin)}] 0.432]
set die_width    [expr {$core_width + 2 * $core_margin}]

set ratio [expr {$die_height / $die_width}]
if {$ratio < 1.0 || $ratio > $max_aspect + 1e-9} {
  utl::error FLW 330 [format "die height to width %.3f lies outside 1.0 to %.2f" $ratio $max_aspect]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set left    $core_margin
set bottom  $core_margin
set right   [expr {$die_width - $core_margin}]
set top     [expr {$die_height - $core_margin}]
set west_x  [expr {$left + ($core_width - $slices_width) / 2}]
set east_x  [expr {$west_x + $slice_width + $center_channel}]

# The rounding of the core height goes to the south strip. Rows left above
# the north slices would form a strip too thin for the grid to reach
# (PDN-0179), so only 0.54 um stays there, inside the slices' halo.
set south_y [expr {$top - 0.54 - $stack_height}]

set alloc_x [expr {$left + ($core_width - $alloc_width) / 2}]
set alloc_y [expr {$south_y + $slice_height + $band_channel}]
set north_y [expr {$alloc_y + $alloc_height + $band_channel}]

# Slices 0 and 2 face the allocator with their south edge, and the mirrored
# slices 1 and 3 with their north edge. place_macro keeps the pins on track.
place_macro -macro_name u_slice_0 -location [list $west_x  $north_y] -orientation R0
place_macro -macro_name u_slice_2 -location [list $east_x  $north_y] -orientation R0
place_macro -macro_name u_alloc   -location [list $alloc_x $alloc_y] -orientation R0
place_macro -macro_name u_slice_1 -location [list $west_x  $south_y] -orientation MX
place_macro -macro_name u_slice_3 -location [list $east_x  $south_y] -orientation MX

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

lassign [inst_box u_slice_0] slice0_x0 slice0_y0 slice0_x1 slice0_y1
lassign [inst_box u_slice_1] slice1_x0 slice1_y0 slice1_x1 slice1_y1
lassign [inst_box u_slice_2] slice2_x0 slice2_y0 slice2_x1 slice2_y1
lassign [inst_box u_slice_3] slice3_x0 slice3_y0 slice3_x1 slice3_y1
lassign [inst_box u_alloc]   alloc_x0  alloc_y0  alloc_x1  alloc_y1

# Channels as placed
set channels [dict create \
  center_north [expr {$slice2_x0 - $slice0_x1}] \
  center_south [expr {$slice3_x0 - $slice1_x1}] \
  band_north   [expr {$slice0_y0 - $alloc_y1}] \
  band_south   [expr {$alloc_y0 - $slice1_y1}]]
dict for {name width} $channels {
  utl::info FLW 331 [format "channel %-12s %6.2f um" $name $width]
  if {$width > $channel_limit + 1e-6} {
    utl::error FLW 332 [format "channel %s is %.2f um, over %.1f um" $name $width $channel_limit]
  }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 1.08

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# The column fences stand beside the slices, which may leave the columns
# wider than beside the allocator band. The middle stations of slices 2 and
# 3 and those of slices 0 and 1 on their east side share the centre channel.
set fence_boxes [dict create \
  west_north   [list $left      $alloc_y1  $slice0_x0 $top] \
  west_south   [list $left      $south_y   $slice1_x0 $alloc_y0] \
  center_north [list $slice0_x1 $slice0_y0 $slice2_x0 $top] \
  center_south [list $slice1_x1 $south_y   $slice3_x0 $slice1_y1] \
  east_north   [list $slice2_x1 $alloc_y1  $right     $top] \
  east_middle  [list $alloc_x1  $alloc_y0  $right     $alloc_y1] \
  east_south   [list $slice3_x1 $south_y   $right     $alloc_y0] \
  south        [list $left      $bottom    $right     $south_y]]

# Each box shrinks to whole sites and rows, which detailed placement needs
set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth])}]
set row_height [expr {double([$site getHeight])}]
dict for {name box} $fence_boxes {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set x0 [expr {$core_margin * $dbu + ceil(($x0 - $core_margin * $dbu) / $site_width) * $site_width}]
  set x1 [expr {$core_margin * $dbu + floor(($x1 - $core_margin * $dbu) / $site_width) * $site_width}]
  set y0 [expr {$core_margin * $dbu + ceil(($y0 - $core_margin * $dbu) / $row_height) * $row_height}]
  set y1 [expr {$core_margin * $dbu + floor(($y1 - $core_margin * $dbu) / $row_height) * $row_height}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value)}}]
  odb::dbGroup_create $region $name
  utl::info FLW 333 [format "fence %-12s %8.2f %8.2f %8.2f %8.2f" $name \
    {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {$value / $dbu}}]]
}
fill_fences

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Records and quotas enter and leave beside the partitions that take them.
# Slices 0 and 2 use the north half of each side, slices 1 and 3 the south.
proc edge_range {side low high} {
  return [format "%s:%.3f-%.3f" $side $low $high]
}
set_io_pin_constraint -region [edge_range left  $slice0_y0 $slice0_y1] \
  -pin_names [get_ports {rec_in_p0* rec_in_p2*}]
set_io_pin_constraint -region [edge_range left  $slice1_y0 $slice1_y1] \
  -pin_names [get_ports {rec_in_p1* rec_in_p3*}]
set_io_pin_constraint -region [edge_range right $slice2_y0 $slice2_y1] \
  -pin_names [get_ports {rec_out_p0* rec_out_p2*}]
set_io_pin_constraint -region [edge_range right $slice3_y0 $slice3_y1] \
  -pin_names [get_ports {rec_out_p1* rec_out_p3*}]
set_io_pin_constraint -region [edge_range right $alloc_y0 $alloc_y1] \
  -pin_names [get_ports quota_*]
set_io_pin_constraint -region bottom:* \
  -pin_names [get_ports {apb_* pclk rst_n presetn scan_* test_mode}]

# The clock enters at the middle of the south edge, below the tree's fork
set clock_layer [[ord::get_db_tech] findLayer $pin_layer_north_south]
place_pin -pin_name clk -layer $pin_layer_north_south \
  -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary \
  -pin_size [list [to_um [$clock_layer getWidth]] 0.168]

place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_north_south \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
# Synthesis ties every constant to one cell; each load gets its own copy
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

utl::info FLW 214 [format "die %.2f x %.2f um, height to width %.3f" $die_width $die_height $ratio]
foreach name {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_alloc} {
  utl::info FLW 215 [format "%-10s %-3s %8.2f %8.2f %8.2f %8.2f" \
    $name [[$block findInst $name] getOrient] {*}[inst_box $name]]
}

save_stage 2_floorplan
