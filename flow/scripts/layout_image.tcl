# ============================================================================
# layout_image.tcl  Small picture of a routed level
# ============================================================================

read_db $::env(BUILD_DIR)/final.odb

# Filler and taps hide the rows, so only logic and wires are drawn
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false

# About 760 pixels across
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 760.0}] $::env(IMAGE_FILE)
