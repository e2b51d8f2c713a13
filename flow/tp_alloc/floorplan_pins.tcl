# ============================================================================
# floorplan_pins.tcl  Allocator pins by interface
# ============================================================================

source flow/scripts/pins.tcl

# Events of slices 0 and 2 arrive from the north, of slices 1 and 3 from the
# south, each near the quarter point of its half and its counter pair
place_pin_row [concat [port_bits evt_0*] [port_bits evt_1*]] north 0.20 0.30 $pin_layer_north_south
place_pin_row [concat [port_bits evt_4*] [port_bits evt_5*]] north 0.70 0.80 $pin_layer_north_south
place_pin_row [concat [port_bits evt_2*] [port_bits evt_3*]] south 0.20 0.30 $pin_layer_north_south
place_pin_row [concat [port_bits evt_6*] [port_bits evt_7*]] south 0.70 0.80 $pin_layer_north_south

# Quotas leave towards the quota station at the east edge
place_pin_row [concat [port_bits quota_*]] east 0.15 0.85 $pin_layer_west_east

# Register port, configuration, reset and test come from the top's south
# strip through the channel between slices 1 and 3, which meets the band at
# the middle of its south edge
place_pin_row [concat [port_bits cfg_*] [port_bits reg_addr*] [port_bits reg_req] \
                      [port_bits rst_n] [port_bits test_mode] [port_bits scan_en] \
                      [port_bits scan_in*]] \
  south 0.36 0.50 $pin_layer_north_south
place_pin_row [concat [port_bits reg_ack] [port_bits reg_rdata*] [port_bits scan_out*]] \
  south 0.50 0.60 $pin_layer_north_south

# The clock comes down from the upper junction of the H-tree, straight above
# the middle of the band
place_pin_row [port_bits clk] north 0.495 0.505 $pin_layer_north_south
