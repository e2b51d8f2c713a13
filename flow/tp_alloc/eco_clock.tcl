# ============================================================================
# eco_clock.tcl  Allocator limits for long clock wires
# ============================================================================

# A buffer of the tree's last two levels whose extracted wire reads longer
# than this at SS gets a copy for each group of its loads (eco.tcl). It
# lies between the longest wires of the last two levels (over 20 ps) and
# the rest (about 15 ps), in the allocator's build of tp_alloc_route_11.
set eco_clock_wire_limit  15.0

# Loads within this reach of each other, with no memory between them, stay
# on one buffer: the tree builder's own cluster diameter, as clock_sink_reach
set eco_clock_group_reach 50.0
