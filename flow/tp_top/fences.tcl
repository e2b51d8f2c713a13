# ============================================================================
# fences.tcl  Station and strip fences of the top
# ============================================================================

# Cells of each fence, by the prefix that flat synthesis gives their names.
# The floorplan draws the boxes.
set fence_members {
  west_north   {g_port[0].u_west. g_port[2].u_west. g_port[0].u_middle_in.}
  west_south   {g_port[1].u_west. g_port[3].u_west. g_port[1].u_middle_in.}
  center_north {g_port[2].u_middle_in. g_port[0].u_middle_out.}
  center_south {g_port[3].u_middle_in. g_port[1].u_middle_out.}
  east_north   {g_port[0].u_east. g_port[2].u_east. g_port[2].u_middle_out.}
  east_middle  {u_quota.}
  east_south   {g_port[1].u_east. g_port[3].u_east. g_port[3].u_middle_out.}
  south        {u_apb_pclk. u_apb_clk. u_regs. u_clk_reset_sync. u_pclk_reset_sync.}
}

# Puts every cell whose name a fence lists into its group. Cells that a later
# stage built again under the same name (the scan flops) join again here.
proc fill_fences {} {
  global fence_members
  set block [ord::get_db_block]
  set prefixes {}
  dict for {name names} $fence_members {
    if {[$block findGroup $name] eq "NULL"} {
      utl::error FLW 320 "no fence $name in the database"
    }
    foreach prefix $names {
      lappend prefixes $prefix $name
    }
  }

  # The database keeps the netlist's escapes before brackets
  set members {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach {prefix name} $prefixes {
      if {[string equal -length [string length $prefix] $prefix $inst_name]} {
        if {[$inst getGroup] eq "NULL"} {
          [$block findGroup $name] addInst $inst
        }
        dict incr members $name
        break
      }
    }
  }
  dict for {name names} $fence_members {
    if {![dict exists $members $name]} {
      utl::error FLW 321 "fence $name names no cell"
    }
  }
}

# The fence among names whose box lies nearest to the cell's centre
proc nearest_fence {inst names} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach name $names {
    set area [lindex [[$block findRegion $name] getBoundaries] 0]
    set distance [expr {max([$area xMin] - $x, 0, $x - [$area xMax])
                        + max([$area yMin] - $y, 0, $y - [$area yMax])}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $name]
    }
  }
  return [lindex $nearest 1]
}

# A placed ECO split buffer (eco_split_*) joins the nearest fence of all.
# The fences of its net's cells lie at the net's two ends, and a vote would
# move it beside its far loads.
proc fence_votes_apply {inst} {
  return [expr {![string match eco_split_* [$inst getName]]}]
}

# Puts each cell that no fence names (logic, port, repair and tie cells) into
# a fence that holds cells on its signal nets, so that legalization does not
# push it out of the column or strip that it serves. Every net casts one
# vote, shared out over its fenced cells, so that a net that reaches every
# fence (reset, scan enable) counts for little. An unplaced cell joins the
# fence with most votes, a placed one the nearest fence among those that
# voted: a repair buffer on a net between two fences stays at the end it
# stands nearest. A placed cell that gets no vote joins the nearest fence,
# since the global placer spreads free cells over fenced rows too and the
# free rows (the channels beside the allocator) may lie out of the
# legalizer's reach.
proc adopt_into_fences {} {
  set block [ord::get_db_block]
  set by_nets 0
  set by_place 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]
          || ([$inst isPlaced] && ![fence_votes_apply $inst])} continue
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set others [$net getITerms]
        set share [expr {1.0 / [llength $others]}]
        foreach other $others {
          set group [[$other getInst] getGroup]
          if {$group eq "NULL"} continue
          set name [$group getName]
          set earlier [expr {[dict exists $votes $name] ? [dict get $votes $name] : 0.0}]
          dict set votes $name [expr {$earlier + $share}]
        }
      }
      if {![dict size $votes]} continue
      set best [lindex [lsort -stride 2 -index 1 -real -decreasing $votes] 0]
      if {[$inst isPlaced]} {
        set best [nearest_fence $inst [dict keys $votes]]
      }
      [$block findGroup $best] addInst $inst
      incr by_nets
      set changed 1
    }
  }

  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]
        || ![$inst isPlaced]} continue
    set names [lmap region [$block getRegions] {$region getName}]
    [$block findGroup [nearest_fence $inst $names]] addInst $inst
    incr by_place
  }
  utl::info FLW 203 "$by_nets cells joined a fence by their nets, $by_place by their place"
}

# Moves each fenced cell that stands outside its fence (repair buffers start
# on the straight line of their net, often over a partition) to the nearest
# point 2 um inside the fence. Detailed placement could not place such cells
# from where they stood, even beside the fence.
proc pull_into_fences {} {
  set block  [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set pulled 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$inst isFixed]} continue
    set area [lindex [[$group getRegion] getBoundaries] 0]
    set box  [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} continue
    set x [expr {min(max($x, [$area xMin] + $margin), [$area xMax] - $margin)}]
    set y [expr {min(max($y, [$area yMin] + $margin), [$area yMax] - $margin)}]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    incr pulled
  }
  utl::info FLW 204 "$pulled fenced cells moved into their fence"
}
