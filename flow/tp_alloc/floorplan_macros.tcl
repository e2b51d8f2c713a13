# ============================================================================
# floorplan_macros.tcl  Counter pairs and curve memory in the allocator band
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_right - $core_left}]

# ----------------------------------------------------------------------------
# Lanes from the data flow
# ----------------------------------------------------------------------------
# The counter macro of lane k is the first macro that the event port evt_k
# reaches, going forward through the netlist
proc first_macro {port} {
  set block [ord::get_db_block]
  set seen  [dict create]
  set front {}
  foreach bterm [$block getBTerms] {
    if {[string match "${port}\\\[*" [$bterm getName]]} {
      lappend front [$bterm getNet]
    }
  }
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set found {}
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[[$inst getMaster] isBlock]} {
          lappend found $inst
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
    if {[llength $found] > 1} {
      utl::error FLW 121 "$port reaches [llength $found] macros at one depth"
    }
    set front $next
  }
  utl::error FLW 122 "$port reaches no macro"
}

foreach lane {0 1 2 3 4 5 6 7} {
  set counter($lane) [first_macro evt_$lane]
}

# ----------------------------------------------------------------------------
# Counter pairs
# ----------------------------------------------------------------------------
# Lanes 2s and 2s+1 belong to slice s. Slices 0 and 2 sit north of the band
# and 1 and 3 south of it, with their event pins at the quarter points. The
# north and south pairs of one half are too tall to share a column, so they
# stand on either side of the quarter point, the north pair outside. The gap
# between them holds rows that run under the north pair and over the south
# pair, and the straps in the gap join those rows, which no other strap does.
set master       [$counter(0) getMaster]
set macro_width  [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set pair_width   [expr {2 * $macro_width + $macro_channel}]
set west_quarter [expr {$core_left + $core_width / 4}]
set east_quarter [expr {$core_left + 3 * $core_width / 4}]

# Macro pins sit on the 48 nm track grid of M4, so the rows snap to it, inward
set grid 0.048
set north_row [expr {floor(($core_top - $macro_height) / $grid) * $grid}]
set south_row [expr {ceil($core_bottom / $grid) * $grid}]

# slice, left edge of the pair, row
set pairs [list \
  [list 0 [expr {$west_quarter - $pair_gap / 2 - $pair_width}] $north_row] \
  [list 1 [expr {$west_quarter + $pair_gap / 2}]               $south_row] \
  [list 2 [expr {$east_quarter + $pair_gap / 2}]               $north_row] \
  [list 3 [expr {$east_quarter - $pair_gap / 2 - $pair_width}] $south_row]]

foreach pair $pairs {
  lassign $pair slice left row
  set west $counter([expr {2 * $slice}])
  set east $counter([expr {2 * $slice + 1}])
  place_macro -macro_name [$west getName] -location [list $left $row] -orientation MY
  place_macro -macro_name [$east getName] \
    -location [list [expr {$left + $macro_width + $macro_channel}] $row] -orientation R0

  # The channel, between the macros as placed, is left to the pins' wiring
  # and the hold buffers
  set blockage [odb::dbBlockage_create $block \
    [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [[$east getBBox] yMax]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Curve memory
# ----------------------------------------------------------------------------
# At the centre of the band, between the two halves' counter pairs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set ram_width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set ram_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set ram_row    [expr {round(($core_bottom + $core_top - $ram_height) / 2 / $grid) * $grid}]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$core_left + ($core_width - $ram_width) / 2}] $ram_row] \
    -orientation R0
}
