# ============================================================================
# settings.tcl  Top implementation settings
# ============================================================================

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The partitions enter as abstracts. Their LEF comes with the database, and
# the kit's macro list stays empty, so their Liberty is read here.
set macro_masters     {}
set partition_masters {tp_slice tp_alloc}
set view_dir          $build_dir/views

# The shared loaders source this file before they read any library. A stage
# timed at one corner gets the slow views before its database is read; one
# that defines the slow and fast corners gets each corner's own views, since
# the slow view's clock-to-output would hide hold misses at FF. A Liberty
# file holds one clock-to-output arc, so each view's early arcs come in a
# second file, read for the early (min) paths.
proc read_partition_views {command args} {
  global partition_masters view_dir
  if {[info exists ::partition_views_read]} {
    return
  }
  set ::partition_views_read 1
  foreach partition $partition_masters {
    if {[lindex $command 0] eq "define_corners"} {
      foreach corner [lrange $command 1 end] {
        read_liberty -corner $corner -max $view_dir/${partition}_$corner.lib
        read_liberty -corner $corner -min $view_dir/${partition}_${corner}_early.lib
      }
    } else {
      read_liberty -max $view_dir/${partition}_slow.lib
      read_liberty -min $view_dir/${partition}_slow_early.lib
    }
  }
}

trace add execution define_corners leave read_partition_views
trace add execution read_db         enter read_partition_views
trace add execution link_design     enter read_partition_views

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Columns hold the west and east stations, the south strip the APB bridge,
# the registers and the reset synchronizers. The column width is a minimum,
# and the floorplan widens both columns as far as the height to width limit
# asks.
set column_width      10.80
set center_channel    10.80
set band_channel       8.64
set strip_height      24.84
set core_margin        1.08
set macro_halo         1.08
set channel_limit     12.0
set max_aspect         1.25

# ----------------------------------------------------------------------------
# Routing and pins
# ----------------------------------------------------------------------------
set min_routing_layer     M2
set max_routing_layer     M7
set pin_layer_west_east   M4
set pin_layer_north_south M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density     0.60
set reset_buffer      BUFx4_ASAP7_75t_L
set reset_inverter    INVx4_ASAP7_75t_L
