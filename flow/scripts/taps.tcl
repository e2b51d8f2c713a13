# ============================================================================
# taps.tcl  Well taps and row ends
# ============================================================================

source flow/scripts/load.tcl
open_stage 4_scan

# Taps every 25 um keep each cell within the kit's distance of a tap
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

save_stage 5_taps
