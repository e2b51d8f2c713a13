# ============================================================================
# cts.tcl  Clock tree, macro clock offset and timing repair
# ============================================================================

source flow/scripts/load_corners.tcl
source flow/$level/backend.tcl
open_stage 8_stitch

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer

# The platform estimates clock wires at 51 ohm/um, and M5 has 19
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Nets across macros
# ----------------------------------------------------------------------------
# Each macro spans its row from the core edge to the band between the rows,
# and no horizontal layer up to M5 crosses it. A net whose pins all lie in
# one macro row, on both sides of a macro, can therefore only be routed
# through the band, outside its own bounding box, where the global router
# does not look for a path. Such a net gets a buffer in the band: the driver
# keeps the loads on its own side of the macros and the buffer takes the rest.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
  }
}
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set band_offset [expr {$halo + round($detour_buffer_offset * $dbu)}]

# A macro pin stands for the side of the macro that it faces
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMax] == [[$inst getBBox] xMax]} {
    return [list [$box xMax] $y]
  }
  return [list [expr {[$box xMin] - 1}] $y]
}

# Macros wholly west of a point; a pin on a macro edge counts on its outer side
proc zone {x spans} {
  set count 0
  foreach span $spans {
    if {[lindex $span 1] <= $x} {
      incr count
    }
  }
  return $count
}

set detours 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq {} || [llength $loads] == 0
      || [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  set points [lmap iterm [concat [list $driver] $loads] {pin_point $iterm}]
  set ys [lmap point $points {lindex $point 1}]
  set low  [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]

  dict for {row spans} $rows {
    lassign $row row_bottom row_top
    if {$low < $row_bottom || $high > $row_top} continue
    lassign [lindex $points 0] driver_x driver_y
    set driver_zone [zone $driver_x $spans]
    set moved {}
    set moved_x 0
    foreach iterm $loads point [lrange $points 1 end] {
      if {[zone [lindex $point 0] $spans] != $driver_zone} {
        lappend moved $iterm
        incr moved_x [lindex $point 0]
      }
    }
    if {[llength $moved] == 0} continue

    set name detour_$detours
    set buffer [odb::dbInst_create $block [$db findMaster $detour_buffer] $name]
    set x [expr {($driver_x + $moved_x / [llength $moved]) / 2}]
    set y [expr {$row_bottom > [$core yMin] + $halo ? $row_bottom - $band_offset : $row_top + $band_offset}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set branch [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $branch
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $branch
    }
    incr detours
    break
  }
}
utl::info FLW 189 "$detours nets across macros buffered through the band"
global_connect

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# apart from the registers. Their pins are hung on the register tree after
# it is built.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
proc clock_pins {macro} {
  return [dict get $::macro_clock_pins [[$macro getMaster] getName]]
}

foreach macro $macros {
  foreach pin [clock_pins $macro] {
    [$macro findITerm $pin] disconnect
  }
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
set cluster_limit {}
if {[info exists clock_cluster_diameter]} {
  set cluster_limit [list -sink_clustering_max_diameter $clock_cluster_diameter]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets {*}$cluster_limit

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------
# Where a level sets clock_sink_reach (um), each flop farther than that from
# its leaf buffer moves to the nearest leaf buffer below the same root (the
# clock port's net or a clock gate's output), so that no flop changes
# branch. A flop across a macro of a macro row from its leaf buffer counts
# as far too, since no horizontal layer crosses the macro: it moves to a
# leaf on its own side, or gets a new leaf buffer of the same size. A leaf
# buffer across a macro from all its flops first joins the largest group of
# them, since the tree's dummy loads on an emptied leaf stay in the
# resizer's view after they are deleted (ORD-2018 in repair_design).
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

proc is_clock_buffer {inst} {
  return [expr {[lsearch -exact [concat $::clock_buffers $::clock_root_buffer] [[$inst getMaster] getName]] >= 0}]
}

# The net above a chain of clock buffers
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Two points in one macro row with a macro between them
proc across_macro {a b} {
  dict for {row spans} $::rows {
    lassign $row bottom top
    if {[lindex $a 1] < $bottom || [lindex $a 1] > $top
        || [lindex $b 1] < $bottom || [lindex $b 1] > $top} continue
    return [expr {[zone [lindex $a 0] $spans] != [zone [lindex $b 0] $spans]}]
  }
  return 0
}

proc clock_pin_loads {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { set iterm } else continue
  }]
}

proc leaf_dummies {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkload* [[$iterm getInst] getName]]} { $iterm getInst } else continue
  }]
}

# Leaf buffers by root, each as {instance net place}
proc clock_leaves {} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_buffer $inst]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![llength [clock_pin_loads $net]]} continue
    set root [[clock_root [[$inst findITerm A] getNet]] getName]
    dict lappend leaves $root [list $inst $net [centre [$inst getBBox]]]
  }
  return $leaves
}

# Farthest flop from its leaf buffer, and the flops across a macro from it
proc leaf_reach {} {
  set farthest 0.0
  set across 0
  dict for {root entries} [clock_leaves] {
    foreach entry $entries {
      lassign $entry inst net place
      foreach iterm [clock_pin_loads $net] {
        set pin [centre [$iterm getBBox]]
        set farthest [expr {max($farthest, [distance_um $place $pin])}]
        incr across [across_macro $place $pin]
      }
    }
  }
  return [list $farthest $across]
}

proc move_far_sinks {reach} {
  set block [ord::get_db_block]
  lassign [leaf_reach] worst_before across_before

  # A leaf buffer across a macro from all of its flops moves, with its
  # dummy loads, to the centre of the largest group on one side
  set crossed 0
  set leaves [dict create]
  dict for {root entries} [clock_leaves] {
    foreach entry $entries {
      lassign $entry inst net place
      set sides [dict create]
      set across 0
      foreach iterm [clock_pin_loads $net] {
        set pin [centre [$iterm getBBox]]
        if {[across_macro $place $pin]} {
          incr across
        }
        set side [lmap other [dict keys $sides] {
          if {[across_macro $other $pin]} continue else { set other }
        }]
        dict lappend sides [expr {[llength $side] ? [lindex $side 0] : $pin}] $pin
      }
      if {$across == [llength [clock_pin_loads $net]]} {
        set largest {}
        dict for {key points} $sides {
          if {[llength $points] > [llength $largest]} {
            set largest $points
          }
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $largest {lindex $point 0}]] / [llength $largest]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $largest {lindex $point 1}]] / [llength $largest]}]
        foreach cell [concat [list $inst] [leaf_dummies $net]] {
          set box [$cell getBBox]
          $cell setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] \
                            [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
          $cell setPlacementStatus PLACED
        }
        set place [list $x $y]
        incr crossed
      }
      dict lappend leaves $root [list $inst $net $place]
    }
  }

  set moved 0
  set stranded [dict create]
  dict for {root entries} $leaves {
    foreach entry $entries {
      lassign $entry inst net place
      foreach iterm [clock_pin_loads $net] {
        set pin [centre [$iterm getBBox]]
        set far [distance_um $place $pin]
        set across [across_macro $place $pin]
        if {$far <= $reach && !$across} continue
        set best {}
        set near 0.0
        foreach other $entries {
          if {[across_macro [lindex $other 2] $pin]} continue
          set d [distance_um [lindex $other 2] $pin]
          if {$best eq {} || $d < $near} {
            set near $d
            set best $other
          }
        }
        if {$best eq {} || ($across && $near > $reach)} {
          dict lappend stranded $inst $iterm
          continue
        }
        if {$best ne $entry} {
          $iterm disconnect
          $iterm connect [lindex $best 1]
          incr moved
        }
      }
    }
  }

  # New leaves for stranded flops, one for each group within the reach
  set added 0
  dict for {leaf iterms} $stranded {
    set input [[$leaf findITerm A] getNet]
    while {[llength $iterms]} {
      set seed [centre [[lindex $iterms 0] getBBox]]
      set group {}
      set rest {}
      foreach iterm $iterms {
        set pin [centre [$iterm getBBox]]
        if {[distance_um $seed $pin] <= $reach && ![across_macro $seed $pin]} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set iterms $rest
      set points [lmap iterm $group {centre [$iterm getBBox]}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set buffer [odb::dbInst_create $block [$leaf getMaster] clock_leaf_$added]
      set box [$buffer getBBox]
      $buffer setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] \
                          [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $input
      set branch [odb::dbNet_create $block clock_leaf_${added}_net]
      $branch setSigType CLOCK
      [$buffer findITerm Y] connect $branch
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      incr added
    }
  }

  lassign [leaf_reach] worst_after across_after
  utl::info FLW 193 [format "%d leaves moved across a macro, %d flops to a nearer leaf, %d new leaves;\
    farthest sink %.1f um, now %.1f um; across a macro %d, now %d" \
    $crossed $moved $added $worst_before $worst_after $across_before $across_after]
}

# Where a level sets clock_leaf_reach (um), a leaf buffer farther than that
# from the centre of its flops moves to that centre, with the tree's dummy
# loads on its net, after the flops have moved. The detailed placement
# below legalizes them.
proc move_far_leaves {reach} {
  set block [ord::get_db_block]
  set moved 0
  set worst_before 0.0
  set worst_after 0.0
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst] || [set net [[$inst findITerm Y] getNet]] eq "NULL"} continue
    set sinks {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [centre [$iterm getBBox]]
      } elseif {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      }
    }
    if {![llength $sinks]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $sinks {lindex $point 0}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $sinks {lindex $point 1}]] / [llength $sinks]}]
    set far [distance_um [centre [$inst getBBox]] [list $x $y]]
    set worst_before [expr {max($worst_before, $far)}]
    if {$far <= $reach} {
      set worst_after [expr {max($worst_after, $far)}]
      continue
    }
    foreach cell [concat [list $inst] $dummies] {
      set box [$cell getBBox]
      $cell setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] \
                        [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
      $cell setPlacementStatus PLACED
    }
    incr moved
  }
  utl::info FLW 194 [format "%d leaf buffers moved to their flops; farthest %.1f um from their centre, now %.1f um" \
    $moved $worst_before $worst_after]
}

if {[info exists clock_sink_reach]} {
  move_far_sinks $clock_sink_reach
}
if {[info exists clock_leaf_reach]} {
  move_far_leaves $clock_leaf_reach
}
if {[info exists clock_leaf_reach] || [info exists clock_sink_reach]} {
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Macro clocks on the register tree
# ----------------------------------------------------------------------------
# Each macro gets a buffer beside its clock pins. Its input joins the tree
# net whose arrival at the macro pins comes nearest to the registers' mean
# arrival less the lead, measured at FF. Arrivals are the midpoint of early
# and late, as sign-off takes the registers' mean.
set ::clock_tree_built 1

proc arrival_ps {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Nets of the tree's buffers that carry clk upright, by the arrival at their
# driver at FF; gated branches are left out
proc tree_nets {} {
  set block [ord::get_db_block]
  set found {}
  set front [list [list [[$block findBTerm clk] getNet] 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net inversions
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName] -> kind]} continue
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [set driven [$output getNet]] eq "NULL"} continue
          set parity [expr {$inversions + ($kind ne "BUF")}]
          lappend next [list $driven $parity]
          if {$parity % 2 == 0} {
            lappend found [list [arrival_ps "[$inst getName]/[[$output getMTerm] getName]" fast] $driven]
          }
        }
      }
    }
    set front $next
  }
  return [lsort -real -index 0 $found]
}

proc macro_pin_centre {macro} {
  set x 0
  set y 0
  foreach pin [clock_pins $macro] {
    set box [[$macro findITerm $pin] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength [clock_pins $macro]]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Tries the six tree nets whose arrival, with the buffer's own delay, lies
# nearest the target, and keeps the one whose macro arrival comes nearest
proc hang_macro_clock {macro nets target} {
  global block db macro_clock_buffer buffer_delay
  set name [$macro getName]
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] ${name}_clock]
  lassign [macro_pin_centre $macro] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block ${name}_clock_net]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  foreach pin [clock_pins $macro] {
    [$macro findITerm $pin] connect $clock_net
  }

  set ranked [lsort -real -index 0 [lmap entry $nets {
    list [expr {abs([lindex $entry 0] + $buffer_delay - $target)}] [lindex $entry 1]
  }]]
  set best {}
  foreach entry [lrange $ranked 0 5] {
    set net [lindex $entry 1]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [arrival_ps "$name/[lindex [clock_pins $macro] 0]" fast]
    if {$best eq {} || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
      set best [list $arrival $net]
    }
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $best 1]
  utl::info FLW 191 [format "%s on %s, %.1f ps at FF" $name [[lindex $best 1] getName] [lindex $best 0]]
}

proc report_macro_clocks {macros} {
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set leads {}
    foreach macro $macros {
      foreach pin [clock_pins $macro] {
        lappend leads [expr {$mean - [arrival_ps "[$macro getName]/$pin" $corner]}]
      }
    }
    utl::info FLW 192 [format "%s: register mean arrival %.1f ps, macro clock lead %.1f to %.1f ps" \
      $corner $mean [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }
}

set register_mean [mean_clock_arrival clk fast]
set target [expr {$register_mean - $macro_clock_lead}]
utl::info FLW 190 [format "register mean arrival %.1f ps at FF, macro clock target %.1f ps" $register_mean $target]

# The buffer's own delay into the macro pins, taken once on the earliest net
set tree [tree_nets]
set buffer_delay 0.0
hang_macro_clock [lindex $macros 0] [lrange $tree 0 0] $target
set buffer_delay [expr {[arrival_ps "[[lindex $macros 0] getName]/[lindex [clock_pins [lindex $macros 0]] 0]" fast] - [lindex $tree 0 0]}]
foreach macro $macros {
  set old [$block findInst [$macro getName]_clock]
  if {$old ne "NULL"} {
    set old_net [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $old_net
  }
  hang_macro_clock $macro $tree $target
}
report_macro_clocks $macros

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# Where a level sets clock_insertion_target (ps at each corner), buffers are
# added between the clk port and the tree, one at a time, until the
# registers' mean arrival passes the target at a corner, and the count that
# came nearest at both corners is kept. The mean is taken as sign-off takes its
# clock latency, midway between early and late, and the flops' span late, as
# the skew and insertion limits read it. The macro clocks hang below the
# delay, so their lead is kept.
proc flop_span {corner} {
  sta::worst_slack_cmd max
  set earliest {}
  set latest {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![regexp {^(SDF|DFF)} [[[$pin instance] cell] name]]} continue
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    if {![dict exists $times [list clk $corner rise]]} continue
    set time [sta::time_sta_ui [dict get $times [list clk $corner rise]]]
    if {$earliest eq {} || $time < $earliest} {
      set earliest $time
    }
    if {$latest eq {} || $time > $latest} {
      set latest $time
    }
  }
  return [list $earliest $latest]
}

# Largest distance of the mean arrival from the target over both corners
proc insertion_error {} {
  set error 0.0
  foreach corner {slow fast} {
    set miss [expr {[mean_clock_arrival clk $corner] - [dict get $::clock_insertion_target $corner]}]
    set error [expr {max($error, abs($miss))}]
  }
  return $error
}

proc add_root_delay {index} {
  global block db clock_delay_buffer
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set loads [lmap iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else continue
  }]
  set buffer [odb::dbInst_create $block [$db findMaster $clock_delay_buffer] clock_delay_$index]
  lassign [centre [[lindex [$port getBPins] 0] getBBox]] x y
  set core [$block getCoreArea]
  $buffer setLocation [expr {max($x, [$core xMin])}] [expr {max($y, [$core yMin])}]
  $buffer setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block clock_delay_${index}_net]
  $delayed setSigType CLOCK
  [$buffer findITerm Y] connect $delayed
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$buffer findITerm A] connect $port_net
  estimate_parasitics -placement
  return $buffer
}

proc remove_root_delay {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

if {[info exists clock_insertion_target]} {
  set means_before [lmap corner {slow fast} {mean_clock_arrival clk $corner}]
  set best_error [insertion_error]
  set best 0
  set chain {}
  while {[llength $chain] < 16} {
    lappend chain [add_root_delay [llength $chain]]
    set error [insertion_error]
    if {$error < $best_error} {
      set best_error $error
      set best [llength $chain]
    }
    if {[mean_clock_arrival clk slow] > [dict get $clock_insertion_target slow]
        || [mean_clock_arrival clk fast] > [dict get $clock_insertion_target fast]} break
  }
  foreach buffer [lreverse [lrange $chain $best end]] {
    remove_root_delay $buffer
  }

  # Where the level lists clock_delay_sizes, the chain's last buffer, or a
  # buffer added after it, takes the size that brings the mean nearest the
  # target, since one buffer's step can exceed the tolerance
  if {[info exists clock_delay_sizes]} {
    set errors [list [list $best_error {}]]
    set last [add_root_delay $best]
    set added 1
    if {$best > 0} {
      remove_root_delay $last
      set last [lindex $chain [expr {$best - 1}]]
      set added 0
    }
    set original [[$last getMaster] getName]
    foreach size $clock_delay_sizes {
      $last swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      lappend errors [list [insertion_error] $size]
    }
    lassign [lindex [lsort -real -index 0 $errors] 0] error size
    if {$size eq {}} {
      if {$added} {
        remove_root_delay $last
      } else {
        $last swapMaster [$db findMaster $original]
        estimate_parasitics -placement
      }
    } else {
      $last swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      incr best $added
    }
    utl::info FLW 350 [format "last delay buffer %s; largest miss of the mean arrival %.1f ps" \
      [expr {$size eq {} ? "as it was" : $size}] [insertion_error]]
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 195 [format "%d delay buffers ahead of the tree; mean arrival %.1f and %.1f ps at SS and FF, now %.1f and %.1f ps" \
    $best {*}$means_before [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
}

# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------
# Where a level sets clock_balance_tolerance, branches of the tree far from
# the flops' mean arrival move to a tree net that suits them, or wait behind
# a delay buffer (clock_balance.tcl). It comes last, since the macro clock
# buffers and the delay ahead of the tree load the tree's nets too.
if {[info exists clock_balance_tolerance]} {
  source flow/scripts/clock_balance.tcl
  balance_clock_branches $clock_balance_tolerance $clock_balance_reach $clock_balance_tries \
    $clock_balance_delays $clock_balance_strengths $clock_balance_widen $clock_skew_limit
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The SDC is read again now that the tree exists, so that the port budgets
# count from the registers' mean arrival
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  -repair_tns 100 -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_macro_clocks $macros

# ----------------------------------------------------------------------------
# Tree limits
# ----------------------------------------------------------------------------
# The stage stops where the tree misses the level's skew limit or insertion
# target at a corner, or leaves a flop across a macro from its leaf buffer
if {[info exists clock_skew_limit]} {
  set misses {}
  foreach corner {slow fast} {
    lassign [flop_span $corner] earliest latest
    set skew [expr {$latest - $earliest}]
    set limit [dict get $clock_skew_limit $corner]
    utl::info FLW 196 [format "%s: flops at %.1f to %.1f ps, skew %.1f ps against %.1f ps" \
      $corner $earliest $latest $skew $limit]
    if {$skew > $limit} {
      lappend misses [format "%s skew %.1f ps" $corner $skew]
    }
    if {[info exists clock_insertion_target]} {
      set mean [mean_clock_arrival clk $corner]
      set goal [dict get $clock_insertion_target $corner]
      set tolerance [dict get $clock_insertion_tolerance $corner]
      utl::info FLW 197 [format "%s: mean arrival %.1f ps against %.1f ps within %.1f ps" \
        $corner $mean $goal $tolerance]
      if {abs($mean - $goal) > $tolerance} {
        lappend misses [format "%s mean arrival %.1f ps" $corner $mean]
      }
    }
  }
  set across [lindex [leaf_reach] 1]
  if {$across} {
    lappend misses "$across flops across a macro from their leaf"
  }
  if {[llength $misses]} {
    utl::error FLW 198 "clock tree misses its limits: [join $misses {, }]"
  }
}

save_stage 9_cts

# Mirroring in a session of its own, for repeatable results (mirror.tcl).
# It turns cells in place and moves none, so that a flop's clock pin moves
# by less than its cell's width after the tree limits above were judged.
source flow/scripts/mirror.tcl
mirror_stage 9_cts 1 M5
