# ============================================================================
# hooks.tcl  Allocator steps in the shared routing stages
# ============================================================================

# ----------------------------------------------------------------------------
# Channel straps
# ----------------------------------------------------------------------------
# The rows of a channel between two memories end at the halos, and their
# rails are fed only by the straps that cross the channel. Where an end of
# a channel's rows lies further than channel_strap_reach from a strap pair,
# a pair is added there, as a copy of the channel's own pair with its vias.
# The pairs come after placement, so that the placement and tree of the
# main grid stand (the whole grid at a finer pitch moved the placement and
# cost 60 ps of setup at global route).
#
# A copy covers only the rows that the memories and their halos cut. Over
# the die's height its via stacks in the strips stood beside the main grid's
# own, where the detailed router's last strip markers were, and its ends came
# within the 72 nm that a strap needs from the signal pins on M5.
set channel_strap_reach 1.5

proc channel_spans {} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set halo  [expr {round($macro_halo * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  set spans {}
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    set start  [expr {[lindex $left 1] + $halo}]
    set end    [expr {[lindex $right 0] - $halo}]
    set bottom [expr {min([lindex $left 2], [lindex $right 2]) - $halo}]
    set top    [expr {max([lindex $left 3], [lindex $right 3]) + $halo}]
    if {$end - $start >= $dbu} {
      lappend spans [list $start $end $bottom $top]
    }
  }
  return $spans
}

# M5 strap boxes of a supply net, as {xMin xMax}
proc supply_straps {net} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -integer -index 0 $straps]
}

# A copy of a strap, with its vias and pin, moved by dx and cut to the rows
# from bottom to top
proc copy_strap {net strap dx bottom top} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  lassign $strap x0 x1
  set swire [lindex [$net getSWires] 0]
  set copies {}
  foreach box [$swire getWires] {
    if {[$box xMin] < $x0 || [$box xMax] > $x1} continue
    if {[$box isVia]} {
      # The rails' own M1 to M2 vias stay where they are
      set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      if {[string match VIA12* [$via getName]]} continue
      lassign [$box getViaXY] x y
      if {$y < $bottom || $y > $top} continue
      lappend copies [list via $via [expr {$x + $dx}] $y]
    } elseif {[[$box getTechLayer] getName] eq "M5"} {
      lappend copies [list wire [$box getTechLayer] [expr {[$box xMin] + $dx}] $bottom \
                        [expr {[$box xMax] + $dx}] $top]
    }
  }
  foreach copy $copies {
    if {[lindex $copy 0] eq "wire"} {
      lassign $copy kind layer bx0 by0 bx1 by1
      odb::dbSBox_create $swire $layer $bx0 $by0 $bx1 $by1 STRIPE
    } else {
      lassign $copy kind via x y
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }

  # The strap is a supply pin, as the grid's own straps are
  set bterm [lindex [$net getBTerms] 0]
  set bpin  [lindex [$bterm getBPins] 0]
  foreach box [$bpin getBoxes] {
    if {[$box xMin] == $x0 && [$box xMax] == $x1} {
      odb::dbBox_create $bpin [$box getTechLayer] [expr {[$box xMin] + $dx}] $bottom \
        [expr {[$box xMax] + $dx}] $top
    }
  }
  return [expr {[llength $copies] - 1}]
}

# ----------------------------------------------------------------------------
# M5 over the memories
# ----------------------------------------------------------------------------
# The memories close M2 to M4, and with M5 the top routing layer the global
# router takes M5 over them as closed as well, while the detailed router
# finds it open. Where a gcell straddles a pin edge, the detailed router ran
# signals up the M5 tracks over the memory and reached them on M4 through
# its obstruction, shorts that were its last markers to go. A blockage
# for signals on M5 over each memory makes the two routers agree. It stops
# at the memory's own M4 keep-out, 0.1 um inside the pin edge, so that the
# first M5 tracks outside the pins keep their spacing to it.
#
# The blockage goes in after the global route, which closes M5 there by
# itself. Put in ahead of it, it moved one clock net's guide into the gcell
# row over a memory's top edge, where the detailed route took M4 inside the
# memory and neither it nor the ECO stage cleared the short.
set memory_blockage_inset 0.1

proc memory_blockages {} {
  global memory_blockage_inset
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M5]
  set inset [expr {round($memory_blockage_inset * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[[$iterm getBBox] xMin] == $x0} {
        incr x0 $inset
      } else {
        incr x1 -$inset
      }
      break
    }
    set blockage [odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setExceptPGNetsObstruction
    incr count
  }
  utl::info FLW 356 "$count signal blockages on M5 over the memories"
}

# ----------------------------------------------------------------------------
# Threshold swaps on the global route
# ----------------------------------------------------------------------------
# The configuration inputs from the top need hold buffers at FF, and on the
# global route's wires those buffers cost them setup at SS (run record
# Allocator of Release 1.1: Tree and Global Route). The cells of every path
# that misses setup at SS, hold buffers among them, move to SLVT as in the
# ECO stage, so that detailed routing starts from met setup. For the hold
# delay that it gives up at FF, a SLVT buffer gains more at SS than a
# removed one, and it keeps its place and wires.
proc grt_threshold_swaps {} {
  global setup_margin hold_margin
  source flow/scripts/threshold.tcl
  set before [sta::worst_slack -corner slow -max]
  set floor [expr {min($hold_margin, [sta::worst_slack -corner fast -min])}]
  set count [slvt_swaps [expr {$setup_margin + 5.0}] $floor 4]
  utl::info FLW 357 [format "%d cells moved to SLVT; setup %.1f ps, now %.1f ps at SS, hold %.1f ps at FF" \
    $count $before [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
}

proc grt_route_edits {} {
  grt_threshold_swaps
  memory_blockages
}

proc grt_edits {} {
  global channel_strap_reach
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {round($channel_strap_reach * $dbu)}]
  set vss   [$block findNet VSS]
  set vdd   [$block findNet VDD]
  set added 0

  # A pair is VSS then VDD, 192 nm apart, on the grid's 48 nm steps
  foreach span [channel_spans] {
    lassign $span start end bottom top
    set pairs {}
    foreach strap [supply_straps $vss] {
      if {[lindex $strap 0] >= $start && [lindex $strap 0] + 312 <= $end} {
        lappend pairs [lindex $strap 0]
      }
    }
    if {![llength $pairs]} {
      utl::warn FLW 340 "channel [expr {$start / double($dbu)}] to [expr {$end / double($dbu)}] um holds no strap pair"
      continue
    }
    set ends {}
    if {[lindex $pairs 0] - $start > $reach} {
      lappend ends [list [lindex $pairs 0] [expr {$start + 48}] 48]
    }
    if {$end - ([lindex $pairs end] + 312) > $reach} {
      lappend ends [list [lindex $pairs end] [expr {$end - 312 - 48}] -48]
    }
    foreach entry $ends {
      lassign $entry source aim step
      set steps [expr {($aim - $source) / 48.0}]
      set place [expr {$source + 48 * int($step > 0 ? ceil($steps) : floor($steps))}]
      set dx [expr {$place - $source}]
      set vias [copy_strap $vss [list $source [expr {$source + 120}]] $dx $bottom $top]
      incr vias [copy_strap $vdd [list [expr {$source + 192}] [expr {$source + 312}]] $dx $bottom $top]
      utl::info FLW 342 [format "strap pair at %.3f um in the channel %.3f to %.3f um, %d vias" \
        [expr {$place / double($dbu)}] [expr {$start / double($dbu)}] [expr {$end / double($dbu)}] $vias]
      incr added
    }
  }
  utl::info FLW 343 "$added strap pairs added in the memory channels"
}
