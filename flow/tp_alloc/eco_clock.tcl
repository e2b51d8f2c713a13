# ============================================================================
# eco_clock.tcl  Allocator limits for long clock wires
# ============================================================================

# A buffer of the tree's last two levels whose extracted wire reads longer
# than this at SS gets a copy for each group of its loads (eco.tcl). The
# longest such wires of the build of tp_alloc_route_11 read 23 and 28 ps,
# and the rest of the last two levels 15.5 ps or less.
set eco_clock_wire_limit  15.0

# Loads within this reach of each other, with no memory between them, stay
# on one buffer: the tree builder's own cluster diameter, as clock_sink_reach
set eco_clock_group_reach 50.0
