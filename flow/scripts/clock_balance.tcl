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

# Arrivals of the clock network alone, which is all that the branches'
# moves change and read; a full search per try took most of its time
proc balance_update {} {
  sta::redirect_string_begin
  report_clock_latency
  sta::redirect_string_end
}

# Placement parasitics of the nets that a try touched, in place of a
# design-wide estimate per try
proc balance_refresh {nets} {
  foreach net $nets {
    if {$net ne "NULL" && $net ne ""} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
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
  balance_update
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
  balance_update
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

    # No wire across a macro row, no branch across one from its new driver
    # (the tree stage's limits count a gate's clock pin as a flop's), and no
    # crowded net
    if {$near > $limit || [across_macro $nearest_place $point]
        || [llength [balance_loads $net]] >= 24} continue
    if {[across_macro [balance_point [$net getFirstOutput]] $point]} continue
    set predicted [list [expr {[lindex $means 0] - [lindex $arrival 0] + [lindex $nearest 0]}] \
                        [expr {[lindex $means 1] - [lindex $arrival 1] + [lindex $nearest 1]}]]
    lappend goals [list [balance_error $predicted $targets] $net]
  }
  return [lsort -real -index 0 $goals]
}

# Branches with a flop further than the tolerance from the targets,
# furthest first, as {error input means root}
proc balance_ranked {roots targets tolerance} {
  balance_update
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

# A leaf buffer of another drive strength, one or two steps along the
# ordered list of sizes: stronger for a late branch, weaker for an early one
proc balance_size_options {input lag strengths} {
  set inst [$input getInst]
  if {![balance_buffer $inst]} {
    return {}
  }
  set at [lsearch -exact $strengths [[$inst getMaster] getName]]
  if {$at < 0} {
    return {}
  }
  set options {}
  foreach steps {1 2} {
    set to [expr {$lag > 0 ? $at - $steps : $at + $steps}]
    if {$to >= 0 && $to < [llength $strengths]} {
      lappend options [list size [lindex $strengths $to]]
    }
  }
  return $options
}

proc balance_resize {input master} {
  set inst [$input getInst]
  set was [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  balance_refresh [list [$input getNet] [[$inst findITerm Y] getNet]]
  return $was
}

proc balance_clock_branches {tolerance reach tries sizes strengths widen limits} {
  global dbu
  set limit [expr {round($reach * $dbu)}]
  set widen_share [expr {$widen / [dict get $limits slow]}]
  set started [clock seconds]
  lassign [balance_span] span_slow mean_slow span_fast mean_fast
  set before [list $span_slow $span_fast]
  set cost [balance_cost $span_slow $span_fast $limits]
  set targets [list $mean_slow $mean_fast]
  # A branch is tried again, up to three times, once another branch has
  # moved since its last try
  set done [dict create]
  set last_kept -1
  set shifts [dict create]
  set moved 0
  set delays 0
  set resized 0
  for {set step 0} {$step < $tries} {incr step} {
    set entry {}
    foreach candidate [balance_ranked [balance_roots] $targets $tolerance] {
      set name [balance_pin_name [lindex $candidate 1]]
      if {![dict exists $done $name]
          || ([lindex [dict get $done $name] 0] < $last_kept && [lindex [dict get $done $name] 1] < 3)} {
        set entry $candidate
        break
      }
    }
    if {$entry eq {}} break
    lassign $entry error input means root
    set name [balance_pin_name $input]
    set count [expr {[dict exists $done $name] ? [lindex [dict get $done $name] 1] + 1 : 1}]
    dict set done $name [list $step $count]
    set from [$input getNet]

    # The four nets that promise most, and for an early branch a delay
    # buffer, of the size whose delay so far suits it best or of every size
    # not yet tried
    set options {}
    foreach goal [lrange [balance_goals $input $means $targets \
                            [balance_net_loads [balance_tree_nets $root]] $limit] 0 3] {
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
    lappend options {*}[balance_size_options $input $lag $strengths]

    set best {}
    foreach option $options {
      lassign $option kind value
      if {$kind eq "net"} {
        $input disconnect
        $input connect $value
        balance_refresh [list $from $value]
      } elseif {$kind eq "delay"} {
        set buffer [balance_add_delay $input $value $delays]
        balance_refresh [list $from [$input getNet]]
      } else {
        set was [balance_resize $input $value]
      }
      lassign [balance_span] slow_span slow_mean fast_span fast_mean
      set moved_stats [balance_branch_stats [balance_branch_flops $input]]
      set moved_means [lindex $moved_stats 0]
      set after [balance_reach_error $moved_stats $targets]
      if {$kind eq "delay"} {
        dict set shifts $value [expr {[lindex $moved_means 0] - [lindex $means 0]}]
      }
      # Kept where the span does not widen and either narrows or the branch
      # comes nearer the mean, or where the branch comes at least 10 ps
      # nearer and the span widens by no more than the allowance: the
      # extremes' own branches come later, and a load that a move adds to
      # a shared net must not stop every move
      set new_cost [balance_cost $slow_span $fast_span $limits]
      set kept [expr {($new_cost <= $cost + 0.002 && ($new_cost < $cost - 0.005 || $after < $error - 3.0))
                      || ($new_cost <= $cost + 0.002 + $widen_share && $after < $error - 10.0)}]
      if {$kept && ($best eq {} || $new_cost < [lindex $best 0])} {
        set best [list $new_cost $slow_span $fast_span $option $after]
      }
      if {$kind eq "net"} {
        $input disconnect
        $input connect $from
        balance_refresh [list $from $value]
      } elseif {$kind eq "delay"} {
        balance_remove_delay $input $buffer
        balance_refresh [list $from]
      } else {
        balance_resize $input $was
      }
    }
    if {$best ne {}} {
      lassign $best cost span_slow span_fast option after
      lassign $option kind value
      if {$kind eq "net"} {
        $input disconnect
        $input connect $value
        balance_refresh [list $from $value]
        set how "on [$value getName]"
        incr moved
      } elseif {$kind eq "delay"} {
        balance_add_delay $input $value $delays
        balance_refresh [list $from [$input getNet]]
        set how "behind $value"
        incr delays
      } else {
        set was [balance_resize $input $value]
        set how "as $value in place of $was"
        incr resized
      }
      set last_kept $step

      # The tries' readings re-estimate only the nets that they touched,
      # which drifted 2 to 5 ps from a design-wide estimate over a whole
      # run in the trials; each kept move therefore starts the next step
      # from a design-wide estimate
      set before_move [format "%.1f ps at SS, %.1f ps at FF" $span_slow $span_fast]
      estimate_parasitics -placement
      lassign [balance_span] span_slow - span_fast -
      set cost [balance_cost $span_slow $span_fast $limits]
      utl::info FLW 349 [format "branch %s from %.1f to %.1f ps off the mean %s; span %s, %.1f ps at SS and %.1f ps at FF on a design-wide estimate" \
        [balance_pin_name $input] $error $after $how $before_move $span_slow $span_fast]
    }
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
  # The last reading against a design-wide estimate after the idle buffers
  # are gone
  lassign [balance_span] step_slow - step_fast -
  estimate_parasitics -placement
  lassign [balance_span] span_slow mean_slow span_fast mean_fast
  utl::info FLW 352 [format "flops span %.1f ps at SS, %.1f ps at FF at the last step; %.1f ps, %.1f ps on a design-wide estimate" \
    $step_slow $step_fast $span_slow $span_fast]
  utl::info FLW 347 [format "%d clock branches moved, %d delayed, %d resized, %d idle tree buffers removed; flops span %.1f ps, now %.1f ps at SS, %.1f ps, now %.1f ps at FF" \
    $moved $delays $resized $removed [lindex $before 0] $span_slow [lindex $before 1] $span_fast]
  balance_report_extremes
}

# The earliest and latest flops at SS with their clock net's driver
proc balance_report_extremes {} {
  balance_update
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
