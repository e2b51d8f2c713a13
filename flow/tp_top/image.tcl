# ============================================================================
# image.tcl  Boxes of the placed top for its picture
# ============================================================================

# One line per box: kind, then corners in um. Kinds are die, partition,
# fence, the fence name of a member cell, free and tap.
read_db $::env(BUILD_DIR)/7_dpl.odb
set block [ord::get_db_block]

proc box_line {kind box} {
  return [format "%s %.3f %.3f %.3f %.3f" $kind \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set boxes [open $::env(BUILD_DIR)/7_dpl.boxes w]
puts $boxes [box_line die [$block getDieArea]]
foreach region [$block getRegions] {
  foreach area [$region getBoundaries] {
    puts $boxes [box_line fence $area]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind partition
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$inst getGroup] ne "NULL"} {
    set kind [[$inst getGroup] getName]
  } else {
    set kind free
  }
  puts $boxes [box_line $kind [$inst getBBox]]
}
close $boxes
