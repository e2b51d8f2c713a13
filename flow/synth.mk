# ============================================================================
# synth.mk  Synthesis settings shared by the partitions
# ============================================================================

# Slow corner for mapping; the platform's default corner is the fast one
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map (FAx1, HAxp5) gives slow adders at this size, so they
# are left to ABC's own mapping
export ADDER_MAP_FILE         =
export ABC_AREA               ?= 0
