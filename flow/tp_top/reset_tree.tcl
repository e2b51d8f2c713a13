# ============================================================================
# reset_tree.tcl  Synchronized reset on planned repeaters
# ============================================================================

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The fence that holds most of the fenced cells that a cell drives, through
# at most a few levels of unfenced logic
proc fed_fence {inst} {
  set counts [dict create]
  set front [list $inst]
  for {set level 0} {$level < 4 && ![dict size $counts] && [llength $front]} {incr level} {
    set next {}
    foreach cell $front {
      set net [output_net $cell]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[set group [$load getGroup]] ne "NULL"} {
          dict incr counts [$group getName]
        } elseif {![[$load getMaster] isBlock]} {
          lappend next $load
        }
      }
    }
    set front $next
  }
  if {![dict size $counts]} {
    return NULL
  }
  set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  return [[ord::get_db_block] findGroup $name]
}

# Places a cell at the nearest free site to a point in um, in the row that
# holds the point, and fixes it there. Sites are tried outwards along the
# row, skipping the taps and any cell already placed.
proc place_repeater {inst x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set x [expr {round($x * $units)}]
  set y [expr {round($y * $units)}]
  set width [[$inst getMaster] getWidth]

  # Rows stop short of the partitions' halos, so the row piece nearest to
  # the point in x is taken
  set row NULL
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set distance [expr {max([$box xMin] - $x, 0, $x + $width - [$box xMax])}]
    if {$row eq "NULL" || $distance < $row_distance} {
      set row $candidate
      set row_distance $distance
    }
  }
  if {$row eq "NULL" || $row_distance > 5 * $units} {
    utl::error FLW 244 "no row under the reset repeater [$inst getName]"
  }
  set box   [$row getBBox]
  set site  [[$row getSite] getWidth]
  set x     [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]

  set placed {}
  foreach other [$block getInsts] {
    if {[$other isPlaced] && $other ne $inst} {
      set other_box [$other getBBox]
      if {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
        lappend placed [list [$other_box xMin] [$other_box xMax]]
      }
    }
  }

  for {set step 0} {$step < 200} {incr step} {
    set left [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
    set right [expr {$left + $width}]
    if {$left < [$box xMin] || $right > [$box xMax]} continue
    set free 1
    foreach span $placed {
      if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  utl::error FLW 245 "no free site for the reset repeater [$inst getName]"
}

# Only buffers and inverters are replaced, and every load keeps the
# polarity that the old cells gave it
proc build_reset_tree {sync_name buffer_master inverter_master} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set sync  [$block findInst $sync_name]
  if {$sync eq "NULL"} {
    utl::error FLW 240 "no reset synchronizer stage $sync_name"
  }
  set trunk [output_net $sync]

  # Every load pin below the synchronizer, with the polarity that the old
  # buffers and inverters gave it
  set leaves {}
  set old_cells {}
  set front [list [list $trunk 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net polarity
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master -> kind]} {
          lappend old_cells $inst
          if {[set driven [output_net $inst]] ne "NULL"} {
            lappend next [list $driven [expr {$polarity ^ ($kind eq "INV")}]]
          }
        } else {
          lappend leaves [list $iterm $polarity]
        }
      }
    }
    set front $next
  }

  # The flops have only QN, so the synchronizer's own net carries the reset
  # inverted. One inverter beside it gives the trunk the true reset, and the
  # strip's driver hangs on the trunk too. With a second inverter on the
  # synchronizer's net for the strip, a strip gate ended up on that net
  # after repair, which buffered the net out to the gate and left the
  # trunk's inverter behind eight buffers. Polarity is counted from the
  # trunk from here on.
  set buffer   [$db findMaster $buffer_master]
  set inverter [$db findMaster $inverter_master]
  set raw $trunk
  set root [odb::dbInst_create $block $inverter reset_trunk_inverter]
  [$root findITerm A] connect $raw
  set trunk [odb::dbNet_create $block reset_trunk]
  [$root findITerm Y] connect $trunk
  set sync_group [$sync getGroup]
  if {$sync_group ne "NULL"} {
    $sync_group addInst $root
  }

  # Loads by fence. A reset gate joins the fence of the registers that it
  # feeds: by the votes of its nets it would follow the reset itself into the
  # south strip, which holds most of the reset's loads. Partition pins and
  # loads whose fence is unknown are left for the trunk.
  set fences [dict create]
  set on_trunk {}
  foreach leaf $leaves {
    lassign $leaf iterm polarity
    set polarity [expr {!$polarity}]
    set inst  [$iterm getInst]
    set group [$inst getGroup]
    if {$group eq "NULL" && ![[$inst getMaster] isBlock]} {
      set group [fed_fence $inst]
      if {$group ne "NULL"} {
        $group addInst $inst
      }
    }
    if {$group eq "NULL"} {
      lappend on_trunk [list $iterm $polarity]
    } else {
      dict lappend fences [$group getName] [list $iterm $polarity]
    }
  }

  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  foreach inst $old_cells {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }

  # --------------------------------------------------------------------------
  # Planned repeaters
  # --------------------------------------------------------------------------
  # The trunk enters the central channel from the strip, wherever the
  # synchronizer stands, rises beside the H-tree, splits in the lower band
  # channel and crosses the allocator once, where the H-tree trunk crosses
  # it, to the upper band channel. No net leaves a channel or crosses a
  # partition without a repeater at each end. Repeaters stand 2.16 um off
  # the H-tree's junction rows and west of its trunk, so that the tree's own
  # cells keep their places. Each slice's repeater stands beside its rst_n
  # pin.
  set units [$block getDbUnitsPerMicron]
  foreach name {u_slice_0 u_slice_1 u_slice_3 u_alloc} {
    set part_box($name) [[$block findInst $name] getBBox]
  }
  set centre_x [expr {([$part_box(u_slice_1) xMax] + [$part_box(u_slice_3) xMin]) / 2.0 / $units}]
  set strip_y  [expr {[$part_box(u_slice_1) yMin] / double($units)}]
  set lower_y  [expr {([$part_box(u_slice_1) yMax] + [$part_box(u_alloc) yMin]) / 2.0 / $units + 2.16}]
  set upper_y  [expr {([$part_box(u_alloc) yMax] + [$part_box(u_slice_0) yMin]) / 2.0 / $units - 2.16}]
  foreach name {u_slice_1 u_slice_3} {
    set pin [[[$block findInst $name] findITerm rst_n] getBBox]
    set slice_pin_x($name) [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $units}]
  }
  set west_x   $slice_pin_x(u_slice_1)
  set east_x   $slice_pin_x(u_slice_3)
  set far_x    [expr {[$part_box(u_slice_3) xMax] / double($units) - 5.0}]

  # Name, driver, place (um)
  set plan [list \
    foot           trunk      [expr {$centre_x - 4.3}]  [expr {$strip_y - 2.16}] \
    centre         foot       [expr {$centre_x - 4.3}]  [expr {($strip_y + $lower_y) / 2}] \
    lower          centre     [expr {$centre_x - 8.0}]  $lower_y \
    crossing       centre     [expr {$centre_x - 10.0}] $lower_y \
    lower_west     lower      $west_x                   $lower_y \
    lower_east     lower      $east_x                   $lower_y \
    lower_far_east lower_east $far_x                    $lower_y \
    upper          crossing   [expr {$centre_x - 8.0}]  $upper_y \
    upper_west     upper      $west_x                   $upper_y \
    upper_east     upper      $east_x                   $upper_y \
    upper_far_east upper_east $far_x                    $upper_y]

  # The crossing repeater drives 90 um of wire over the allocator, the
  # longest run of the tree, and BUFx12f keeps its slew under 80 ps at SS
  set repeater [$db findMaster BUFx12f_ASAP7_75t_L]
  set nets(trunk) $trunk
  set planned_nets [list $trunk]
  set repeaters {}
  foreach {name driver x y} $plan {
    set cell [odb::dbInst_create $block $repeater reset_repeater_$name]
    [$cell findITerm A] connect $nets($driver)
    set nets($name) [odb::dbNet_create $block reset_repeater_${name}_net]
    [$cell findITerm Y] connect $nets($name)
    place_repeater $cell $x $y
    lassign [$cell getLocation] cell_x cell_y
    foreach region [$block getRegions] {
      set area [lindex [$region getBoundaries] 0]
      if {$cell_x >= [$area xMin] && $cell_x < [$area xMax]
          && $cell_y >= [$area yMin] && $cell_y < [$area yMax]} {
        [$block findGroup [$region getName]] addInst $cell
      }
    }
    lappend planned_nets $nets($name)
    lappend repeaters $cell
    utl::info FLW 246 [format "reset repeater %-15s at %6.2f %6.2f from %s" $name \
      [expr {$cell_x / double($units)}] [expr {$cell_y / double($units)}] $driver]
  }

  # A partition pin takes the repeater nearest to it. Other trunk loads
  # (the ready flag's register) stay on the trunk's root.
  foreach leaf $on_trunk {
    lassign $leaf iterm polarity
    if {$polarity} {
      $iterm connect $raw
      continue
    }
    if {![[[$iterm getInst] getMaster] isBlock]} {
      $iterm connect $trunk
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest {}
    foreach cell $repeaters {
      lassign [$cell getLocation] cell_x cell_y
      set distance [expr {abs($cell_x - $pin_x) + abs($cell_y - $pin_y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [output_net $cell]]
      }
    }
    $iterm connect [lindex $nearest 1]
  }

  # --------------------------------------------------------------------------
  # Fence drivers
  # --------------------------------------------------------------------------
  # The synchronizer's own fence takes its reset from the trunk's root
  # beside the synchronizer, so that no repeater lies on a path inside it
  set sync_fence [expr {$sync_group eq "NULL" ? "" : [$sync_group getName]}]
  set feeds [dict create \
    $sync_fence   trunk \
    center_south  centre \
    west_south    lower_west \
    east_south    lower_far_east \
    east_middle   lower_far_east \
    center_north  upper \
    west_north    upper_west \
    east_north    upper_far_east]
  dict for {fence members} $fences {
    if {![dict exists $feeds $fence]} {
      utl::error FLW 247 "reset loads in fence $fence, which no repeater feeds"
    }
    set cell [odb::dbInst_create $block $buffer reset_fence_$fence]
    [$cell findITerm A] connect $nets([dict get $feeds $fence])
    set true_net [odb::dbNet_create $block reset_fence_${fence}_net]
    [$cell findITerm Y] connect $true_net
    [$block findGroup $fence] addInst $cell

    set inverted 0
    foreach member $members {
      lassign $member iterm polarity
      if {!$polarity} {
        $iterm connect $true_net
        continue
      }
      if {!$inverted} {
        set flip [odb::dbInst_create $block $inverter reset_fence_${fence}_inverter]
        [$flip findITerm A] connect $true_net
        set inverted_net [odb::dbNet_create $block reset_fence_${fence}_inverted]
        [$flip findITerm Y] connect $inverted_net
        [$block findGroup $fence] addInst $flip
        set inverted 1
      }
      $iterm connect $inverted_net
    }
    utl::info FLW 242 [format "reset fence %-12s %4d loads%s" $fence [llength $members] \
      [expr {$inverted ? ", some inverted" : ""}]]
  }

  # Repair would buffer the planned nets again as one Steiner tree and let
  # its buffers follow the fence votes, which is how a 250 um net crossed
  # the allocator. The repeaters and their nets are therefore dont_touch,
  # after their supplies are tied, since global_connect skips such cells.
  global_connect
  foreach cell $repeaters {
    $cell setDoNotTouch 1
  }
  foreach net $planned_nets {
    $net setDoNotTouch 1
  }
  utl::info FLW 243 "reset tree: [llength $old_cells] old buffers and inverters removed,\
    [llength $on_trunk] loads on the trunk, [llength $repeaters] repeaters, [dict size $fences] fences"
}

# Groups of at most size items ({x y iterm}), cut in halves across the
# longer side of their box until each group is small enough
proc reset_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [reset_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [reset_groups [lrange $sorted $half end] $size]]
}

# Puts the loads of a fence's reset net behind buffers at the centres of
# their groups, and those buffers behind further buffers four at a time,
# until one buffer takes them all. Repair had strung the strip's 435 loads
# behind nine buffers in a row, with 114 loads on the last one.
proc split_reset_net {net master group load_limit} {
  set block [ord::get_db_block]

  # Timing-driven placement keeps the buffers of its own repair, which go
  # first. The fence's inverter stays on the net.
  set loads {}
  set old_buffers {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach branch $front {
      foreach iterm [$branch getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && ![string match reset_* [$inst getName]]} {
          lappend old_buffers $inst
          lappend next [output_net $inst]
        } else {
          lappend loads $iterm
        }
      }
    }
    set front $next
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $old_buffers {
    set output [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  set items {}
  foreach iterm $loads {
    $iterm connect $net
    set inst [$iterm getInst]
    if {[string match reset_fence_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  if {[llength $items] <= $load_limit} {
    return 0
  }

  set count 0
  set size $load_limit
  while {[llength $items] > 1} {
    set next {}
    foreach members [reset_groups $items $size] {
      set name [$net getName]_branch_$count
      set cell [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      [$cell findITerm Y] connect $branch
      [$cell findITerm A] connect $net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $branch
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
      $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $cell setPlacementStatus PLACED
      $group addInst $cell
      lappend next [list $x $y [$cell findITerm A]]
      incr count
    }
    set items $next
    set size 4
  }
  return $count
}

# Moves the trunk's root inverter and the strip's driver onto the
# synchronizer, where legalization finds them a site. The placer would pull
# them towards their far loads, which put 270 ps of wire behind the flop.
# Then every fence net with more loads than a group splits into groups by
# place.
proc place_reset_tree {sync_name} {
  set block [ord::get_db_block]
  set sync  [$block findInst $sync_name]
  lassign [$sync getLocation] x y
  set group [$sync getGroup]
  set names [list reset_trunk_inverter]
  if {$group ne "NULL"} {
    lappend names reset_fence_[$group getName]
  }
  foreach name $names {
    [$block findInst $name] setLocation $x $y
  }

  set master [[$block findInst reset_repeater_foot] getMaster]
  foreach fence_group [$block getGroups] {
    set fence [$fence_group getName]
    foreach suffix {net inverted} {
      set net [$block findNet reset_fence_${fence}_$suffix]
      if {$net eq "NULL"} continue
      set buffers [split_reset_net $net $master $fence_group 24]
      if {$buffers} {
        utl::info FLW 248 "reset net [$net getName] split behind $buffers buffers"
      }
    }
  }
}
