# ============================================================================
# settings.tcl  Allocator implementation settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set macro_masters         {fakeregfile_128x64 fakeram_256x64}
set core_utilization      0.54
set core_aspect           0.54
set core_margin           1.08
# Core of the outline frozen with the RTL (um), first sized from the
# synthesized area at the utilization and aspect above
set core_size             {150.012 81.270}
set macro_halo            2.0
set macro_channel         10.0

# Slices whose counter pairs stand in the row, from west to east
set pair_order            {0 1 2 3}

# ----------------------------------------------------------------------------
# Pins and routing
# ----------------------------------------------------------------------------
set pin_layer_west_east   M4
set pin_layer_north_south M5
set min_routing_layer     M2
set max_routing_layer     M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set strap_pitch           5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The placer raises the density to what the free area needs, 0.78 here,
# because halos, channels and the memory's pin strip take 28% of the core
set place_density         0.64
