# ============================================================================
# floorplan_pins.tcl  Tag slice pins by interface
# ============================================================================

source flow/scripts/pins.tcl

# Records cross the slice from west to east
place_pin_row [port_bits rec_in*]  west 0.05 0.95 $pin_layer_west_east
place_pin_row [port_bits rec_out*] east 0.05 0.95 $pin_layer_west_east

# The south edge faces the allocator band (north edge in the mirrored
# slices). Events meet the allocator's counter pairs at its middle, where
# the clock tap stands in the channel.
place_pin_row [concat [port_bits evt_lane0*] [port_bits stat_drop]] \
  south 0.40 0.49 $pin_layer_north_south
place_pin_row [port_bits clk] south 0.495 0.505 $pin_layer_north_south
place_pin_row [concat [port_bits evt_lane1*] [port_bits stat_bind_err*]] \
  south 0.51 0.60 $pin_layer_north_south

# Configuration, reset and test come from the top's south strip
place_pin_row [concat [port_bits cfg_*] [port_bits rst_n] [port_bits test_mode] \
                      [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*]] \
  south 0.25 0.38 $pin_layer_north_south
