# ============================================================================
# settings.tcl  Tag slice implementation settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set macro_masters         {fakeregfile_128x64}
set core_utilization      0.52
set core_aspect           1.0
set core_margin           1.08
# Core of the outline frozen with the RTL (um), first sized from the
# synthesized area at the utilization and aspect above
set core_size             {82.998 83.160}
set macro_halo            2.0
set macro_channel         10.0
set pair_gap              12.0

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
# The straps stand close because the VSS rails at a row end beside a macro
# carry the slice's worst static drop, which must stay within its 1% share
set strap_pitch           4.32

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The placer raises the density to what the free area needs, 0.73 here,
# because halos and channels take 30% of the core
set place_density         0.62
