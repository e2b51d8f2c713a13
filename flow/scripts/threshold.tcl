# ============================================================================
# threshold.tcl  Threshold swaps on extracted parasitics, for the ECO stages
# ============================================================================
#
# Sourced by the partitions' and the top's ECO stages, which define misses,
# setup_margin and hold_margin.

# A swap keeps the cell's layout, so it needs no reroute. An ECO stage
# therefore swaps first, its round of repair takes what the swaps leave,
# and the swaps come again after the round, whose reroute can cost setup
# that its estimate did not see.
#
# Setup: the logic cells of each path that misses the setup margin at SS
# plus 5 ps move to SLVT, worst path first, one cell at a time, and a swap
# is undone if hold at FF then falls below the hold margin (whole paths
# swapped at once cost the counters' short paths their hold).
#
# Hold: once hold misses at FF, the launching flop and the logic cells of
# each path with less than 2 ps of hold slack move to RVT, one cell at a
# time, until the path has 2 ps. A swap is undone if setup at SS then falls
# below its margin or the path gains nothing.
#
# Only the data path counts: the clock network that a path lists after its
# launching flop keeps its flavours, and so does a dont_touch cell.
proc flavour_master {inst flavour} {
  if {[$inst isDoNotTouch]} {
    return {}
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(\S+)_ASAP7_75t_(L|R|SL)$} $name -> base current] || $current eq $flavour} {
    return {}
  }
  if {[regexp {^(ICG|TAP|FILL|DECAP)} $base]
      || ($flavour eq "SL" && [regexp {^(SDF|DFF|DHL|DLL)} $base])} {
    return {}
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  return [expr {$master eq "NULL" ? {} : $master}]
}

# The cells of a path between its endpoint's cell and the launching flop,
# that flop included
proc data_path_insts {end} {
  set insts {}
  foreach pin [lrange [[$end path] pins] 1 end] {
    set cell [lindex [get_cells -quiet -of_objects $pin] 0]
    if {$cell eq {}} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
    if {[get_property $pin is_register_clock]} break
  }
  return $insts
}

proc swap_to {inst master} {
  set old [$inst getMaster]
  replace_cell [$inst getName] [$master getName]
  return $old
}

proc slvt_swaps {target hold_floor passes} {
  set count 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    # A swap updates timing and frees the path objects, so every path's
    # cells are listed before the first swap
    set paths [lmap end [find_timing_paths -path_delay max -corner slow -slack_max $target \
                           -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
      data_path_insts $end
    }]
    set changed 0
    foreach insts $paths {
      foreach inst $insts {
        if {[set master [flavour_master $inst SL]] eq {}} continue
        set old [swap_to $inst $master]
        if {[sta::worst_slack -corner fast -min] < $hold_floor} {
          swap_to $inst $old
        } else {
          incr count
          incr changed
        }
      }
    }
    if {!$changed} break
  }
  return $count
}

proc endpoint_hold {pin} {
  set end [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0]
  return [sta::time_sta_ui [$end slack]]
}

proc rvt_swaps {target setup_floor} {
  set count 0
  set ends [find_timing_paths -path_delay min -corner fast -slack_max $target \
              -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  set paths [lmap end $ends {
    list [get_full_name [$end pin]] [lreverse [data_path_insts $end]]
  }]
  foreach entry $paths {
    lassign $entry endpoint insts
    # An output port ends a hold path as well as a register pin does
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      set pin [get_ports $endpoint]
    }
    foreach inst $insts {
      set before [endpoint_hold $pin]
      if {$before >= $target} break
      if {[set master [flavour_master $inst R]] eq {}} continue
      set old [swap_to $inst $master]
      if {[sta::worst_slack -corner slow -max] < $setup_floor || [endpoint_hold $pin] <= $before} {
        swap_to $inst $old
      } else {
        incr count
      }
    }
  }
  return $count
}

proc threshold_round {} {
  global setup_margin hold_margin
  set setup_target [expr {$setup_margin + 5.0}]
  if {[sta::worst_slack -corner slow -max] < $setup_target} {
    set hold_floor [expr {min($hold_margin, [sta::worst_slack -corner fast -min])}]
    set count [slvt_swaps $setup_target $hold_floor 4]
    set found [misses]
    utl::info FLW 225 "$count cells moved to SLVT; [expr {[llength $found] ? [join $found {, }] : {no misses}}]"
  }
  set hold_target 2.0
  if {[sta::worst_slack -corner fast -min] < 0.0} {
    set setup_floor [expr {min($setup_margin, [sta::worst_slack -corner slow -max])}]
    set count [rvt_swaps $hold_target $setup_floor]
    set found [misses]
    utl::info FLW 227 "$count cells moved to RVT; [expr {[llength $found] ? [join $found {, }] : {no misses}}]"
  }
}
