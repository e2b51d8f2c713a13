# ============================================================================
# clock_balance.tcl  Clock branches moved to the tree net that suits them
# ============================================================================
# The tree builder balances the clock gates' tree against the register tree
# only coarsely. Branches of every clock root (the port or a gate's output)
# are therefore moved to another net of the same root, or delayed, so that
# no flop changes its gate and the logic stays as synthesized.

proc balance_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc balance_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc balance_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc balance_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late arrival of the rising clock at a pin, in ps, at each corner: {slow fast}
proc balance_arrival {iterm} {
  set pin [sta::find_pin [balance_pin_name $iterm]]
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  set found {}
  foreach corner {slow fast} {
    if {![dict exists $times [list clk $corner rise]]} {
      return {}
    }
    lappend found [sta::time_sta_ui [dict get $times [list clk $corner rise]]]
  }
  return $found
}

proc balance_loads {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else continue
  }]
}

# Clock pins of the flops below a branch's input
proc balance_branch_flops {input} {
  set inst [$input getInst]
  if {[balance_flop $inst]} {
    return [list $input]
  }
  set flops {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} continue
        foreach load [balance_loads $net] {
          set child [$load getInst]
          if {[balance_flop $child] && [[$load getMTerm] getName] eq "CLK"} {
            lappend flops $load
          } elseif {[balance_buffer $child] || [balance_gate $child]} {
            lappend next $child
          }
        }
      }
    }
    set front $next
  }
  return $flops
}

# Nets of a clock root's tree (the port's net or a gate's output), reached
# through buffers alone
proc balance_tree_nets {root} {
  set nets {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach load [balance_loads $net] {
        set inst [$load getInst]
        if {![balance_buffer $inst]} continue
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set front $next
  }
  return $nets
}

# The port's net and every clock gate's output net
proc balance_roots {} {
  set block [ord::get_db_block]
  set roots [list [[$block findBTerm clk] getNet]]
  foreach inst [$block getInsts] {
    if {![balance_gate $inst]} continue
    set output [$inst findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend roots [$output getNet]
    }
  }
  return $roots
}

proc balance_has_buffer_load {net} {
  foreach load [balance_loads $net] {
    set inst [$load getInst]
    if {[balance_buffer $inst] && ![string match clkload* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Branches of the tree as {input flops}
proc balance_branches {nets} {
  set branches {}
  foreach net $nets {
    set trunk [balance_has_buffer_load $net]
    foreach load [balance_loads $net] {
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock] || [string match clkload* [$inst getName]]} continue
      if {[balance_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [balance_has_buffer_load $output]} continue
      } elseif {!$trunk} {
        continue
      } elseif {!([balance_gate $inst] || ([balance_flop $inst] && [[$load getMTerm] getName] eq "CLK"))} {
        continue
      }
      set flops [balance_branch_flops $load]
      if {[llength $flops]} {
        lappend branches [list $load $flops]
      }
    }
  }
  return $branches
}

proc balance_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean late arrival of a branch's flops, {slow fast}, and their earliest
# and latest, {slow fast}
proc balance_branch_stats {flops} {
  set slow {}
  set fast {}
  foreach flop $flops {
    set times [balance_arrival $flop]
    if {![llength $times]} continue
    lappend slow [lindex $times 0]
    lappend fast [lindex $times 1]
  }
  if {![llength $slow]} {
    return {}
  }
  return [list [list [balance_mean $slow] [balance_mean $fast]] \
               [list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::min {*}$fast]] \
               [list [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::max {*}$fast]]]
}

# Distance of a branch's furthest flop from the targets
proc balance_reach_error {stats targets} {
  lassign $stats means earliest latest
  return [expr {max([balance_error $earliest $targets], [balance_error $latest $targets])}]
}

# Distance of a branch from the targets, with FF scaled to SS
proc balance_error {means targets} {
  lassign $means slow fast
  lassign $targets target_slow target_fast
  set scale [expr {$target_slow / $target_fast}]
  return [expr {max(abs($slow - $target_slow), $scale * abs($fast - $target_fast))}]
}

# Span and mean of the flops' late arrivals: {span_slow mean_slow span_fast mean_fast}
proc balance_span {} {
  sta::worst_slack_cmd max
  set slow {}
  set fast {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![regexp {^(SDF|DFF)} [[[$pin instance] cell] name]]} continue
    set arrival [balance_arrival [sta::sta_to_db_pin $pin]]
    if {[llength $arrival]} {
      lappend slow [lindex $arrival 0]
      lappend fast [lindex $arrival 1]
    }
  }
  set span {}
  foreach times [list $slow $fast] {
    lappend span [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [balance_mean $times]
  }
  return $span
}

# Arrival at each load of each net of a root's tree, as {net {{place arrival} ...}}
proc balance_net_loads {nets} {
  sta::worst_slack_cmd max
  set net_loads {}
  foreach net $nets {
    if {[$net getFirstOutput] eq "NULL"} continue
    set loads {}
    foreach load [balance_loads $net] {
      set arrival [balance_arrival $load]
      if {[llength $arrival]} {
        lappend loads [list [balance_point $load] $arrival]
      }
    }
    if {[llength $loads]} {
      lappend net_loads [list $net $loads]
    }
  }
  return $net_loads
}

# Candidate nets for a branch, best predicted first, as {error net}
proc balance_goals {input means targets candidates limit} {
  set arrival [balance_arrival $input]
  set own_net [$input getNet]
  set own_output {}
  if {[balance_buffer [$input getInst]]} {
    set own_output [[[$input getInst] findITerm Y] getNet]
  }
  set point [balance_point $input]
  set goals {}
  foreach candidate $candidates {
    lassign $candidate net loads
    if {$net eq $own_net || $net eq $own_output} continue
    set nearest {}
    set near 0
    foreach load $loads {
      lassign $load place times
      set distance [expr {abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])}]
      if {$nearest eq {} || $distance < $near} {
        set nearest $times
        set near $distance
        set nearest_place $place
      }
    }

    # No wire across a macro row, no flop across one from its leaf buffer,
    # and no crowded net
    if {$near > $limit || [across_macro $nearest_place $point]
        || [llength [balance_loads $net]] >= 24} continue
    if {[balance_flop [$input getInst]]
        && [across_macro [balance_point [$net getFirstOutput]] $point]} continue
    set predicted [list [expr {[lindex $means 0] - [lindex $arrival 0] + [lindex $nearest 0]}] \
                        [expr {[lindex $means 1] - [lindex $arrival 1] + [lindex $nearest 1]}]]
    lappend goals [list [balance_error $predicted $targets] $net]
  }
  return [lsort -real -index 0 $goals]
}

# Branches with a flop further than the tolerance from the targets,
# furthest first, as {error input means root}
proc balance_ranked {roots targets tolerance} {
  sta::worst_slack_cmd max
  set ranked {}
  foreach root $roots {
    foreach branch [balance_branches [balance_tree_nets $root]] {
      lassign $branch input flops
      set stats [balance_branch_stats $flops]
      if {![llength $stats]} continue
      set error [balance_reach_error $stats $targets]
      if {$error > $tolerance} {
        lappend ranked [list $error $input [lindex $stats 0] $root]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $ranked]
}

# One branch at a time, furthest from the mean first, tries the nets that
# promise most and keeps the one that narrows the flops' span, or brings the
# branch nearer the mean without widening it. Each try is timed, since a
# new load also slows the other branches of its net.
# A delay buffer of the given size between a branch's input and its net
proc balance_add_delay {input size index} {
  set block [ord::get_db_block]
  set from [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $size] clock_balance_$index]
  lassign [balance_point $input] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_balance_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  return $buffer
}

proc balance_remove_delay {input buffer} {
  set from [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  $input disconnect
  $input connect $from
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# The flops' span as a share of the skew limit, the larger of the corners
proc balance_cost {span_slow span_fast limits} {
  return [expr {max($span_slow / [dict get $limits slow], $span_fast / [dict get $limits fast])}]
}

proc balance_clock_branches {tolerance reach tries sizes limits} {
  global dbu
  set limit [expr {round($reach * $dbu)}]
  set started [clock seconds]
  lassign [balance_span] span_slow mean_slow span_fast mean_fast
  set before [list $span_slow $span_fast]
  set cost [balance_cost $span_slow $span_fast $limits]
  set targets [list $mean_slow $mean_fast]
  set done [dict create]
  set shifts [dict create]
  set moved 0
  set delays 0
  for {set step 0} {$step < $tries} {incr step} {
    set entry {}
    foreach candidate [balance_ranked [balance_roots] $targets $tolerance] {
      if {![dict exists $done [balance_pin_name [lindex $candidate 1]]]} {
        set entry $candidate
        break
      }
    }
    if {$entry eq {}} break
    lassign $entry error input means root
    dict set done [balance_pin_name $input] 1
    set from [$input getNet]

    # The two nets that promise most, and for an early branch a delay
    # buffer, of the size whose delay so far suits it best or of every size
    # not yet tried
    set options {}
    foreach goal [lrange [balance_goals $input $means $targets \
                            [balance_net_loads [balance_tree_nets $root]] $limit] 0 1] {
      if {[lindex $goal 0] < $error - 3.0} {
        lappend options [list net [lindex $goal 1]]
      }
    }
    set lag [expr {[lindex $targets 0] - [lindex $means 0]}]
    if {$lag > 0} {
      set known {}
      foreach size $sizes {
        if {[dict exists $shifts $size]} {
          lappend known [list [expr {abs([dict get $shifts $size] - $lag)}] $size]
        } else {
          lappend options [list delay $size]
        }
      }
      if {[llength $known]} {
        lappend options [list delay [lindex [lsort -real -index 0 $known] 0 1]]
      }
    }

    set best {}
    foreach option $options {
      lassign $option kind value
      if {$kind eq "net"} {
        $input disconnect
        $input connect $value
      } else {
        set buffer [balance_add_delay $input $value $delays]
      }
      estimate_parasitics -placement
      lassign [balance_span] slow_span slow_mean fast_span fast_mean
      set moved_stats [balance_branch_stats [balance_branch_flops $input]]
      set moved_means [lindex $moved_stats 0]
      set after [balance_reach_error $moved_stats $targets]
      if {$kind eq "delay"} {
        dict set shifts $value [expr {[lindex $moved_means 0] - [lindex $means 0]}]
      }
      set new_cost [balance_cost $slow_span $fast_span $limits]
      if {$new_cost <= $cost + 0.002 && ($new_cost < $cost - 0.005 || $after < $error - 3.0)
          && ($best eq {} || $new_cost < [lindex $best 0])} {
        set best [list $new_cost $slow_span $fast_span $option $after]
      }
      if {$kind eq "net"} {
        $input disconnect
        $input connect $from
      } else {
        balance_remove_delay $input $buffer
      }
    }
    if {$best ne {}} {
      lassign $best cost span_slow span_fast option after
      lassign $option kind value
      if {$kind eq "net"} {
        $input disconnect
        $input connect $value
        set how "on [$value getName]"
        incr moved
      } else {
        balance_add_delay $input $value $delays
        set how "behind $value"
        incr delays
      }
      utl::info FLW 349 [format "branch %s from %.1f to %.1f ps off the mean %s; span %.1f ps at SS, %.1f ps at FF" \
        [balance_pin_name $input] $error $after $how $span_slow $span_fast]
    }
    estimate_parasitics -placement
  }
  utl::info FLW 351 [format "%d branches tried in %d s" [dict size $done] [expr {[clock seconds] - $started}]]

  # Buffers of the trees left without loads
  set removed 0
  foreach root [balance_roots] {
    set found 1
    while {$found} {
      set found 0
      foreach net [balance_tree_nets $root] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [balance_loads $net]]} continue
        set inst [$driver getInst]
        if {![balance_buffer $inst]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set found 1
        break
      }
    }
  }
  if {$removed} {
    estimate_parasitics -placement
  }
  lassign [balance_span] span_slow mean_slow span_fast mean_fast
  utl::info FLW 347 [format "%d clock branches moved, %d delayed, %d idle tree buffers removed; flops span %.1f ps, now %.1f ps at SS, %.1f ps, now %.1f ps at FF" \
    $moved $delays $removed [lindex $before 0] $span_slow [lindex $before 1] $span_fast]
  balance_report_extremes
}

# The earliest and latest flops at SS with their clock net's driver
proc balance_report_extremes {} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![regexp {^(SDF|DFF)} [[[$pin instance] cell] name]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set arrival [balance_arrival $iterm]
    if {[llength $arrival]} {
      set driver [[$iterm getNet] getFirstOutput]
      lappend times [list [lindex $arrival 0] [[$iterm getInst] getName] \
        [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]]
    }
  }
  set times [lsort -real -index 0 $times]
  foreach entry [concat [lrange $times 0 4] [lrange $times end-4 end]] {
    utl::info FLW 348 [format "%.1f ps at SS: %s, clocked by %s" {*}$entry]
  }
}
