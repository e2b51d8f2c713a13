# ============================================================================
# pins.tcl  Rows of pins on the die edge
# ============================================================================

# Bits of the ports that match a pattern, in name and bit order
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [[$bterm getNet] getSigType] eq "SIGNAL"} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Spreads the pins evenly over part of one die edge. The part runs from
# fraction first to fraction last of the edge, counted from its south or
# west end. Every pin sits on a track of its layer, inside the die.
proc place_pin_row {names side first last layer_name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set depth 0.2

  if {$side in {west east}} {
    set tracks [$grid getGridY]
    set low    [$die yMin]
    set length [$die dy]
  } else {
    set tracks [$grid getGridX]
    set low    [$die xMin]
    set length [$die dx]
  }

  set count [llength $names]
  if {$count == 0} {
    utl::error FLW 130 "no pins for a row on the $side edge"
  }
  set start [expr {$low + $first * $length}]
  set step  [expr {($last - $first) * $length / $count}]

  set used {}
  foreach name $names {
    set target [expr {$start + ([llength $used] + 0.5) * $step}]
    set best {}
    foreach track $tracks {
      if {$track in $used} continue
      if {$best eq {} || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    lappend used $best
    set along [expr {double($best) / $dbu}]

    switch $side {
      west  { set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu) + $depth / 2}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu) - $depth / 2}]] }
    }
    if {$side in {west east}} {
      set size [list $depth $width]
    } else {
      set size [list $width $depth]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -placed_status
  }
}
