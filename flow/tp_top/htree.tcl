# ============================================================================
# htree.tcl  Top clock H-tree, built and matched by script
# ============================================================================

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A buffer at a point (dbu), driving a new net of the given name from a
# driver net. Legalization later moves it to the nearest free site.
proc add_clock_buffer {name master input_net output_name x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block $output_name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# Clock arrival of a pin at a corner, in ps: the midpoint of early and late,
# as sign-off takes it
proc clock_arrival_ps {pin_name corner} {
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    utl::error FLW 250 "no clk arrival at $pin_name"
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# A tap's arrival: the latest at the cell inputs that its net reaches
proc tap_arrival_ps {net_name corner} {
  set net [[ord::get_db_block] findNet $net_name]
  set latest {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set arrival [clock_arrival_ps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $corner]
    if {$latest eq {} || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# Mean clock arrival of the registers below a net, through buffers,
# inverters and clock gates, at a corner
proc sink_mean_ps {net_name corner} {
  set block [ord::get_db_block]
  set front [list [$block findNet $net_name]]
  set sinks {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
          if {[set output [output_iterm $inst]] ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks $iterm
        }
      }
    }
    set front $next
  }
  return [pins_mean_ps $sinks $corner]
}

# Nets of a region tree below its tap, through the tree's buffers but not
# through clock gates
proc region_tree_nets {tap_net_name} {
  set block [ord::get_db_block]
  set nets {}
  set front [list [$block findNet $tap_net_name]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          set output [output_iterm $inst]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $nets
}

# Register clock pins of a net, as one group
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Moves a group of clock pins behind one more buffer, placed at their centre
# and in their fence
proc delay_sinks {sinks master name} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [box_centre [[$iterm getInst] getBBox]] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set driven [add_clock_buffer $name $master [[lindex $sinks 0] getNet] ${name}_net $x $y]
  set group [[[lindex $sinks 0] getInst] getGroup]
  if {$group ne "NULL"} {
    $group addInst [$block findInst $name]
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $driven
  }
}

# Mean clock arrival of clock pins at a corner, in ps. Large groups are
# sampled evenly, which keeps the timer's path walks short.
proc pins_mean_ps {iterms corner} {
  if {![llength $iterms]} {
    return 0.0
  }
  set stride [expr {max(1, [llength $iterms] / 200)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $iterms]} {incr index $stride} {
    set iterm [lindex $iterms $index]
    set sum [expr {$sum + [clock_arrival_ps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}
