# ============================================================================
# pdn.tcl  Partition power grid on M1 to M5
# ============================================================================

source flow/scripts/load.tcl
open_stage 2_floorplan

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap offset
# ----------------------------------------------------------------------------
# A strap that ends partly over a macro's M4 supply straps gets no via there.
# The offset (the first strap's centre) is chosen on the track grid so that
# every strap either crosses a macro's supply straps whole or misses them.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core_left  [[$block getCoreArea] xMin]
set strap_width   0.12
set strap_spacing 0.072
set pitch      [expr {round($strap_pitch * $dbu)}]
set width      [expr {round($strap_width * $dbu)}]
set second     [expr {round(($strap_width + $strap_spacing) * $dbu)}]
set strap      [list 0 $width $second [expr {$second + $width}]]
set supply_ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      lappend supply_ends [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]
    }
  }
}

set strap_offset {}
for {set offset 0} {$offset < $pitch} {incr offset 48} {
  set grazed 0
  foreach end $supply_ends {
    set position [expr {($end - $core_left - $offset + $width / 2) % $pitch}]
    if {($position > [lindex $strap 0] && $position < [lindex $strap 1]) ||
        ($position > [lindex $strap 2] && $position < [lindex $strap 3])} {
      set grazed 1
    }
  }
  if {!$grazed && ($strap_offset eq {} ||
                   abs($offset - $pitch / 2) < abs($strap_offset - $pitch / 2))} {
    set strap_offset $offset
  }
}
if {$strap_offset eq {}} {
  utl::error FLW 160 "no strap offset clears the macros' supply straps"
}
utl::info FLW 161 "M5 strap offset [expr {double($strap_offset) / $dbu}] um"

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------
# The M5 straps are the partition's supply pins, which the top's grid joins
# from M6
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {double($strap_offset) / $dbu}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro's M4 straps join the M5 straps that pass over it
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Pins clear of the supply straps
# ----------------------------------------------------------------------------
# The pins were placed before the grid, whose straps run to the die edge on
# the pins' layer. A pin on a strap shorts to it, and one beside it breaks
# the layer's spacing, so such a pin moves to the nearest track that keeps
# its spacing to every strap and every other pin.
set supply_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend supply_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list $bterm [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# The spacing is the layer's table entry for the wider of the two shapes. A
# strap is 0.12 um wide and M5 asks 72 nm beside it. The layer's own 24 nm
# left 17 allocator pins inside the rule, and the detailed router carried
# their markers through 28 passes.
proc clear {layer x0 y0 x1 y1 others} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  foreach other $others {
    lassign $other other_layer ox0 oy0 ox1 oy1
    if {$other_layer ne $layer} continue
    set gap [$tech_layer getSpacing [expr {max($width, min($ox1 - $ox0, $oy1 - $oy0))}] 0]
    if {$x1 + $gap > $ox0 && $x0 - $gap < $ox1 && $y1 + $gap > $oy0 && $y0 - $gap < $oy1} {
      return 0
    }
  }
  return 1
}

set moved_pins 0
for {set index 0} {$index < [llength $pin_boxes]} {incr index} {
  lassign [lindex $pin_boxes $index] bterm layer_name x0 y0 x1 y1
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {[clear $layer_name $x0 $y0 $x1 $y1 $supply_boxes]} continue

  set others $supply_boxes
  foreach other $pin_boxes {
    if {[lindex $other 0] ne $bterm} {
      lappend others [lrange $other 1 end]
    }
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set centre [expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
  set half   [expr {$vertical ? ($x1 - $x0) / 2 : ($y1 - $y0) / 2}]
  set best {}
  foreach track $tracks {
    if {$best ne {} && abs($track - $centre) >= abs($best - $centre)} continue
    if {$vertical} {
      set box [list $layer_name [expr {$track - $half}] $y0 [expr {$track + $half}] $y1]
    } else {
      set box [list $layer_name $x0 [expr {$track - $half}] $x1 [expr {$track + $half}]]
    }
    if {[clear {*}$box $others]} {
      set best $track
      set best_box $box
    }
  }
  if {$best eq {}} {
    utl::error FLW 162 "no free track for pin [$bterm getName]"
  }

  # Later pins keep their spacing to this one where it now stands
  lset pin_boxes $index [concat [list $bterm] $best_box]
  lassign $best_box layer_name x0 y0 x1 y1
  set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  place_pin -pin_name [$bterm getName] -layer $layer_name -placed_status -location $location \
    -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
  utl::info FLW 163 "pin [$bterm getName] moved off the supply straps to $location"
  incr moved_pins
}
utl::info FLW 164 "$moved_pins pins moved off the supply straps"

save_stage 3_pdn
