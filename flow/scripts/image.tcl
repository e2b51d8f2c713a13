# ============================================================================
# image.tcl  Small picture of a placed partition
# ============================================================================

read_db $::env(BUILD_DIR)/$::env(CHECK_STAGE).odb

# At most 900 pixels across, and no finer than 0.18 um a pixel
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {max(0.18, $width / 900.0)}] $::env(BUILD_DIR)/$::env(LEVEL).png
