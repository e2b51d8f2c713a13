# ============================================================================
# eco.tcl  Repair of a routed level on extracted parasitics
# ============================================================================

source flow/scripts/load_corners.tcl
source flow/$level/backend.tcl
source flow/scripts/routed.tcl
if {[file exists flow/$level/hooks.tcl]} {
  source flow/$level/hooks.tcl
}
# Rounds: the stage's first round reads the detailed route. Where a round
# leaves a miss, the next one runs in a session of its own on the database
# that it saved, up to eco_rounds (backend.tcl may set it). A second round
# in the same session stopped in repair (RSZ-0074), on the global route of
# a net that the first had rerouted.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {![info exists eco_rounds]} {
  set eco_rounds 2
}
set eco_input [expr {$eco_round == 1 ? "11_drt" : "12_eco"}]
set eco_name  [expr {$eco_round == 1 ? "12_eco" : "12_eco_$eco_round"}]
set eco_last_report [expr {$eco_round == 1 ? "11_drt" : ($eco_round == 2 ? "12_eco" : "12_eco_[expr {$eco_round - 1}]")}]
open_stage $eco_input 1

set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Misses at either corner on extracted parasitics. Hold at FF below the
# floor counts too, since repair after the global route can leave paths
# between 0 and its margin once they are routed, and sign-off's target is
# 5 ps.
if {![info exists eco_hold_floor]} {
  set eco_hold_floor 5.0
}

proc misses {} {
  global eco_hold_floor
  set found {}
  foreach corner {slow fast} {
    if {[set slack [sta::worst_slack -corner $corner -max]] < 0} {
      lappend found "$corner setup $slack ps"
    }
    set slack [sta::worst_slack -corner $corner -min]
    if {$slack < 0 || ($corner eq "fast" && $slack < $eco_hold_floor)} {
      lappend found "$corner hold $slack ps"
    }
  }
  foreach {kind count} [list slew [sta::max_slew_violation_count] \
                             capacitance [sta::max_capacitance_violation_count]] {
    if {$count > 0} {
      lappend found "$count $kind"
    }
  }
  return $found
}

# Each net as its pins and their cells' places, to find what an edit touched.
# The three threshold flavours of a cell share one layout, so a swap between
# them leaves the wires in place.
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set footprint [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                         [$inst getOrient] $footprint]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Nets that the detailed route left with a marker. The router's own repair
# kept the allocator's one short through 64 iterations, so such a net loses
# its wires and is taken up again from a new global route.
proc marker_nets {report} {
  set names {}
  if {[file exists $report]} {
    set file [open $report]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
    close $file
  }
  return $names
}

# Nets whose wires an earlier route cut on one of their own pins. The
# detailed router cuts a wire where it leaves a worker's box, on a gcell
# line. A later pass whose box holds such a cut takes the pin in, and stops
# with DRT-1231 when all of the pin's access points lie across the line.
# The scan flops' D, SE and SI pins have M2 shapes that the router follows,
# and the top's round stopped so on lower_q[34]/SI, cut at x 9.120 um.
proc pin_cut_nets {} {
  set block  [ord::get_db_block]
  set grid   [$block getGCellGrid]
  set step_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set step_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  set origin_x [lindex [$grid getGridX] 0]
  set origin_y [lindex [$grid getGridY] 0]
  set bottom [$block getMinRoutingLayer]
  set decoder [odb::dbWireDecoder]
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[set wire [$net getWire]] eq "NULL"} continue

    # Pin shapes on routing layers, with the direction of their layer
    set shapes {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $bottom} continue
        lappend shapes [list [$layer getName] [$layer getDirection] \
                             [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $shapes]} continue

    # Wire ends and vias, on the layers that they touch
    set points {}
    set layer {}
    set point {}
    $decoder begin $wire
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                         $::odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
      } elseif {$code in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        lappend points [list $layer {*}$point]
      } elseif {$code == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        lappend points [list [[$via getBottomLayer] getName] {*}$point]
        set layer [[$via getTopLayer] getName]
      }
    }

    # A cut lies across the layer's direction, inside the shape
    set cut 0
    foreach entry $points {
      lassign $entry point_layer x y
      foreach shape $shapes {
        lassign $shape layer direction x_min y_min x_max y_max
        if {$point_layer ne $layer || $x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} continue
        if {$direction eq "HORIZONTAL"} {
          set cut [expr {($x - $origin_x) % $step_x == 0 && $x > $x_min && $x < $x_max}]
        } else {
          set cut [expr {($y - $origin_y) % $step_y == 0 && $y > $y_min && $y < $y_max}]
        }
        if {$cut} break
      }
      if {$cut} break
    }
    if {$cut} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Nets whose loads extraction reads over the slew limit at either corner.
# Repair sees a routed net by estimate, and missed most of the pins that
# extraction read over the limit (the scan enable's long wires among them).
proc slew_violating_nets {} {
  set names {}
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      if {![llength $pin]} {
        utl::error FLW 237 "slew report names $name, which is no pin or port"
      }
      set net [get_full_name [get_nets -of_objects $pin]]
      if {[lsearch -exact $names $net] < 0} {
        lappend names $net
      }
    }
  }
  return $names
}

# A point halfway from the driver to a group along a right-angled path, on
# whichever of the two paths keeps it off every macro and partition. On the
# top, the straight line's midpoint of a net from the west strip to the
# east column lay on the allocator, and legalization put its buffer beside
# the far load, 170 um from the driver.
proc split_point {driver_x driver_y x y} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set half [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 2}]
  set first_leg [list [expr {abs($x - $driver_x)}] [expr {abs($y - $driver_y)}]]
  foreach order {xy yx} {
    set along [expr {$order eq "xy" ? [lindex $first_leg 0] : [lindex $first_leg 1]}]
    if {$order eq "xy"} {
      if {$half <= $along} {
        set point [list [expr {$driver_x + ($x > $driver_x ? $half : -$half)}] $driver_y]
      } else {
        set rest [expr {$half - $along}]
        set point [list $x [expr {$driver_y + ($y > $driver_y ? $rest : -$rest)}]]
      }
    } else {
      if {$half <= $along} {
        set point [list $driver_x [expr {$driver_y + ($y > $driver_y ? $half : -$half)}]]
      } else {
        set rest [expr {$half - $along}]
        set point [list [expr {$driver_x + ($x > $driver_x ? $rest : -$rest)}] $y]
      }
    }
    lassign $point px py
    set free 1
    foreach box $blocks {
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        set free 0
        break
      }
    }
    if {$free} {
      return $point
    }
  }
  return [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]
}

# Splits each such net: its loads are halved along the longer side of their
# box until a group has at most eco_split_fanout of them, and each group
# gets a buffer at its centre, or halfway to the driver where the centre
# lies farther than eco_split_reach from it. The new cells are legalized and
# the nets routed again with the round's other edits.
proc split_slew_nets {} {
  global eco_split_buffer eco_split_fanout eco_split_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach name [slew_violating_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                                   [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$driver eq {} || ![llength $loads] || [[$driver getInst] isDoNotTouch]} {
      utl::warn FLW 238 "$name: no driver that an ECO may change, not split"
      continue
    }
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set groups [list $loads]
    set done {}
    while {[llength $groups]} {
      set group [lindex $groups 0]
      set groups [lrange $groups 1 end]
      if {[llength $group] <= $eco_split_fanout} {
        lappend done $group
        continue
      }
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -integer -index $axis $group]
      set half [expr {[llength $sorted] / 2}]
      lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    foreach group $done {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      if {hypot($x - $driver_x, $y - $driver_y) > $eco_split_reach * $dbu} {
        lassign [split_point $driver_x $driver_y $x $y] x y
      }
      set pins [lmap load $group {
        set iterm [lindex $load 0]
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      insert_buffer -buffer_cell $eco_split_buffer -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_split_$split -net_name eco_split_${split}_net
      incr split
    }
    utl::info FLW 239 "$name: [llength $loads] loads in [llength $done] groups, each behind a $eco_split_buffer"
  }
  utl::info FLW 241 "$split buffers split the nets over the slew limit"
}

# ----------------------------------------------------------------------------
# Clock nets with long wires
# ----------------------------------------------------------------------------
# The tree stage times clock wires by estimate, as straight Steiner trees,
# while the routed wire goes round the macros and through crowded channels,
# so a buffer in a channel between memories can drive leaves on both sides
# of the memory row over a long wire and set the skew.
#
# Where a level sets eco_clock_wire_limit (ps at SS), each buffer in the
# last two levels of the tree (those that drive flops or leaf buffers)
# whose extracted wire to its farthest load is longer than the limit has
# its loads grouped: two loads join one group when they stand within
# eco_clock_group_reach (um) of each other and no macro lies on the line
# between them. The buffer moves to the centre of its largest group, and
# each other group gets a copy of the buffer at its own centre, fed from
# the same net. The tree's dummy loads stay on the buffer. Only a buffer
# fed by another buffer is split, since a clock gate that drove the new
# wires made its branches later.

# Late arrival of clk at a pin, rising, at a corner (ps)
proc clk_pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether the line between two points (dbu) passes over a macro or its
# halo, sampled every half micron. A channel between two halos holds no
# cell, and the router takes such a net round the memory row.
proc macro_between {a b boxes} {
  lassign $a ax ay
  lassign $b bx by
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set steps [expr {max(1, int((abs($bx - $ax) + abs($by - $ay)) * 2 / $dbu))}]
  for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {$ax + ($bx - $ax) * $step / double($steps)}]
    set y [expr {$ay + ($by - $ay) * $step / double($steps)}]
    foreach box $boxes {
      lassign $box x_min y_min x_max y_max
      if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
        return 1
      }
    }
  }
  return 0
}

# Buffers of the clk tree below the port, through clock gates, each with its
# loads: flop clock pins, buffer inputs and the tree's dummy loads
proc clk_tree_buffers {} {
  set block [ord::get_db_block]
  set found {}
  set front [list [[$block findBTerm clk] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|ICG)} $master]} continue
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {$output eq "NULL" || [set driven [$output getNet]] eq "NULL"} continue
        lappend next $driven
        if {[string match BUF* $master]} {
          lappend found $inst
        }
      }
    }
    set front $next
  }
  return $found
}

proc clock_load_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match clkload* [$inst getName]]} {
    return dummy
  } elseif {[string match BUF* $master]} {
    return buffer
  } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
    return flop
  }
  return other
}

# Buffers to split, each as {instance wire_ps groups}, on extracted parasitics
proc long_clock_wires {} {
  global eco_clock_wire_limit eco_clock_group_reach macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set buffers [clk_tree_buffers]
  set drives_flops [dict create]
  foreach inst $buffers {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [clock_load_kind $iterm] eq "flop"} {
        dict set drives_flops $inst 1
        break
      }
    }
  }
  set long {}
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    set loads {}
    set last_level 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set kind [clock_load_kind $iterm]
      if {$kind eq "dummy"} continue
      if {$kind eq "other" || ($kind eq "buffer" && ![dict exists $drives_flops [$iterm getInst]])} {
        set last_level 0
        break
      }
      lappend loads $iterm
    }
    if {!$last_level || [llength $loads] < 2} continue

    # A buffer behind a clock gate stays whole, since the gate would then
    # drive the long wires itself
    set feed [[[$inst findITerm A] getNet] getFirstOutput]
    if {$feed eq "NULL" || ![string match BUF* [[[$feed getInst] getMaster] getName]]} continue
    set output [clk_pin_arrival "[$inst getName]/Y" slow]
    set wire [expr {[tcl::mathfunc::max {*}[lmap iterm $loads {clk_pin_arrival [iterm_name $iterm] slow}]] - $output}]
    if {$wire <= $eco_clock_wire_limit} continue

    # Groups by single linkage
    set points [lmap iterm $loads {inst_centre [$iterm getInst]}]
    set group_of [lmap iterm $loads {lindex -1}]
    set groups 0
    for {set i 0} {$i < [llength $loads]} {incr i} {
      if {[lindex $group_of $i] >= 0} continue
      lset group_of $i $groups
      set queue [list $i]
      while {[llength $queue]} {
        set j [lindex $queue 0]
        set queue [lrange $queue 1 end]
        for {set k 0} {$k < [llength $loads]} {incr k} {
          if {[lindex $group_of $k] >= 0} continue
          set a [lindex $points $j]
          set b [lindex $points $k]
          if {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) > $eco_clock_group_reach * $dbu
              || [macro_between $a $b $boxes]} continue
          lset group_of $k $groups
          lappend queue $k
        }
      }
      incr groups
    }
    if {$groups < 2} continue
    set members {}
    for {set g 0} {$g < $groups} {incr g} {
      set group {}
      foreach iterm $loads owner $group_of {
        if {$owner == $g} {
          lappend group $iterm
        }
      }
      lappend members $group
    }
    lappend long [list $inst $wire [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $members]]
  }
  return $long
}

proc group_centre {iterms} {
  set points [lmap iterm $iterms {inst_centre [$iterm getInst]}]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
               [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

proc place_at_centre {inst centre} {
  set box [$inst getBBox]
  $inst setLocation [expr {[lindex $centre 0] - ([$box xMax] - [$box xMin]) / 2}] \
                    [expr {[lindex $centre 1] - ([$box yMax] - [$box yMin]) / 2}]
  $inst setPlacementStatus PLACED
}

# The moved buffers are legalized with the new cells (eco_moved)
proc split_clock_wires {long} {
  global eco_moved
  set block [ord::get_db_block]
  set copies 0
  foreach entry $long {
    lassign $entry inst wire groups
    set input [[$inst findITerm A] getNet]
    place_at_centre $inst [group_centre [lindex $groups 0]]
    dict set eco_moved [$inst getName] 1
    foreach group [lrange $groups 1 end] {
      set copy [odb::dbInst_create $block [$inst getMaster] eco_clock_$copies]
      place_at_centre $copy [group_centre $group]
      [$copy findITerm A] connect $input
      set branch [odb::dbNet_create $block eco_clock_${copies}_net]
      $branch setSigType CLOCK
      [$copy findITerm Y] connect $branch
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      incr copies
    }
    utl::info FLW 310 [format "%s: %.1f ps of wire at SS to %d loads in %d groups, %d copies" \
      [$inst getName] $wire [llength [concat {*}$groups]] [llength $groups] [expr {[llength $groups] - 1}]]
  }
  utl::info FLW 311 "$copies clock buffer copies for [llength $long] long clock wires"
}

extracted_parasitics $build_dir/$eco_input.odb $build_dir/$eco_input.spef
set found [misses]
utl::info FLW 220 "routed $level, round $eco_round: [expr {[llength $found] ? [join $found {, }] : {no misses}}]"
set marked [marker_nets $build_dir/reports/$eco_last_report.drc.rpt]

# The level's limits for long clock wires, where it sets them
if {[file exists flow/$level/eco_clock.tcl]} {
  source flow/$level/eco_clock.tcl
}
set long_clocks {}
set eco_moved [dict create]
if {[info exists eco_clock_wire_limit]} {
  set long_clocks [long_clock_wires]
  utl::info FLW 312 "[llength $long_clocks] clock buffers with over $eco_clock_wire_limit ps of wire at SS and loads in several groups"
}
if {[llength $marked]} {
  utl::info FLW 224 "[llength $marked] nets with router markers to route again: [join $marked {, }]"
}

# A later round that finds nothing to repair keeps the saved database
if {$eco_round > 1 && ![llength $found] && ![llength $marked] && ![llength $long_clocks]} {
  utl::info FLW 313 "round $eco_round: nothing to repair, $eco_input.odb kept"
  exit
}

# ----------------------------------------------------------------------------
# Threshold swaps on extracted parasitics
# ----------------------------------------------------------------------------
source flow/scripts/threshold.tcl

threshold_round
set found [misses]

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------
# Repair sees the nets that it changes by estimate only, and their routes
# took 16 ps of setup from the slice, so it aims 20 ps beyond the setup
# margin. The allocator's round still lost 21.6 ps in the reroute of 187
# nets and left a 1.7 ps miss, which a second round closed (run record
# Allocator Static Drop).
if {![info exists eco_setup_aim]} {
  set eco_setup_aim 20.0
}
set eco_setup_margin [expr {$setup_margin + $eco_setup_aim}]

# A level may hold repair to some kinds of move (backend.tcl). Rebuffering
# on the routed slice stopped with RSZ-0074, on a global route that reached
# one of its net's three pins, so by default sizes, flavours and pin swaps
# serve alone.
if {![info exists eco_repair_options]} {
  set eco_repair_options {-skip_buffering -skip_gate_cloning}
}
# Slew and capacitance are repaired 15% below their limits, since repair
# reads the nets by estimate: on the routed slice of the first build with a
# common insertion target it found 1 slew miss where extraction read 57, on
# the scan enable's nets, and 33 remained after the round.
if {![info exists eco_design_options]} {
  set eco_design_options {-slew_margin 15 -cap_margin 15}
}
# Nets split ahead of the round (split_slew_nets)
if {![info exists eco_split_buffer]} {
  set eco_split_buffer BUFx6f_ASAP7_75t_L
}
if {![info exists eco_split_fanout]} {
  set eco_split_fanout 24
}
if {![info exists eco_split_reach]} {
  set eco_split_reach 20.0
}

if {[llength $found] || [llength $marked] || [llength $long_clocks]} {
  set before [net_shapes]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # A level's own edits come before the incremental route starts, which
  # routes no net made before it (GRT-0703). Their nets lose their wires
  # first and are touched once the route has started, one pin off and on
  # again, which marks them for routing.
  set edited {}
  if {[info commands eco_edits] ne ""} {
    eco_edits
  }
  split_clock_wires $long_clocks
  dict for {name pins} [net_shapes] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend edited $net
  }

  global_route -start_incremental
  foreach net $edited {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
  }
  # The router holds only the nets that it has routed or that are made once
  # it has started, and marks only those for routing. A level's edits that
  # make new nets therefore come now: the top's scan link net, made with its
  # other edits, was left without wires (FLW-0236) in a run whose link ran
  # 120 um from the reset synchronizer (run record Release Run).
  if {[info commands eco_new_nets] ne ""} {
    eco_new_nets
  }
  # Nets are split once the route has started, as repair's own buffers are,
  # so that it routes them: split ahead of it, as the level's own edits
  # are, two of the slice's eight new nets were left without wires
  split_slew_nets
  if {[llength $found] || [llength $long_clocks]} {
    if {[info commands eco_repair] ne ""} {
      eco_repair
    } else {
      repair_design {*}$eco_design_options
      repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $hold_margin \
        -repair_tns 100 -verbose {*}$eco_repair_options
    }
  }

  # Only new, resized and moved cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]
        && ![dict exists $eco_moved $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[info commands legalize] eq ""} {
    set_placement_padding -global -left 1 -right 1
    proc legalize {} {
      detailed_placement
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The router takes up every net whose pins changed or moved, and every net
  # that an earlier route cut on one of its pins
  set after [net_shapes]
  set cut [pin_cut_nets]
  utl::info FLW 226 "[llength $cut] nets cut on their own pins: [join $cut {, }]"
  set rerouted 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins
        && [lsearch -exact $marked $name] < 0 && [lsearch -exact $cut $name] < 0} continue
    set net [$block findNet $name]
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  utl::info FLW 221 "$rerouted nets to route again"

  global_route -end_incremental -congestion_report_file $build_dir/reports/$eco_name.congestion.rpt
  detailed_route -output_drc $build_dir/reports/$eco_name.drc.rpt -verbose 1

  # A database with markers is kept for diagnosis, as in the detailed route
  set markers [router_markers $build_dir/reports/$eco_name.drc.rpt]
  if {$markers > 0} {
    save_stage 12_eco
    utl::error FLW 222 "$markers routing violations after the ECO; see $build_dir/reports/$eco_name.drc.rpt"
  }

  # The final stage extracts again and reports what is left
  write_db $build_dir/${eco_name}_round.odb
  extracted_parasitics $build_dir/${eco_name}_round.odb $build_dir/${eco_name}_round.spef
  set found [misses]
  utl::info FLW 223 "after the round: [expr {[llength $found] ? [join $found {, }] : {no misses}}]"
}

threshold_round

save_stage 12_eco

# The next round, where this one leaves a miss
set found [misses]
if {[llength $found] && $eco_round < $eco_rounds} {
  utl::info FLW 314 "round $eco_round leaves [join $found {, }]; round [expr {$eco_round + 1}] follows"
  set ::env(ECO_ROUND) [expr {$eco_round + 1}]
  exec [info nameofexecutable] -no_init -no_splash -exit -threads [ord::thread_count] \
    -log $build_dir/logs/12_eco_[expr {$eco_round + 1}].log flow/scripts/eco.tcl
} elseif {[llength $found]} {
  utl::warn FLW 315 "the last round, $eco_round of $eco_rounds, leaves [join $found {, }]"
}
