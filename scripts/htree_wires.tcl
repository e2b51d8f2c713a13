# ============================================================================
# htree_wires.tcl  Routed wires of the top's H-tree
# ============================================================================

# Prints one HNET line for each net of the H-tree, from the clk pin down to
# the tap nets: its level (the pin's net is 0), the net, its driver and the
# driver's cell and place (um), its loads, and its routed length on each
# layer (um), then HTREE END. The H-tree's cells are the fixed buffers that
# the clock passes from the pin; the nets that they drive are its nets.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc routed_lengths {net} {
  set lengths [dict create]
  if {[set wire [$net getWire]] eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer {}
  set last {}
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                       $::odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$code == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$code in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {}} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0])
                                        + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $lengths
}

set port [$block findBTerm clk]
if {$port eq "NULL"} {
  puts "HTREE ERROR no clk port"
  exit 1
}
set front [list [list [$port getNet] 0 clk {} 0 0]]
set count 0
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry net level driver master x y
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      lappend loads [$inst getName]
      if {[$inst getPlacementStatus] eq "FIRM" && [string match BUF* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend next [list [[$inst findITerm Y] getNet] [expr {$level + 1}] [$inst getName] \
                           [[$inst getMaster] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
    set lengths [routed_lengths $net]
    if {$level > 0 && ![dict size $lengths]} {
      puts "HTREE ERROR [$net getName] has no routed wire"
      exit 1
    }
    set layers [lmap layer [lsort [dict keys $lengths]] {
      format "%s:%.1f" $layer [expr {[dict get $lengths $layer] / double($dbu)}]
    }]
    puts [format "HNET %d {%s} {%s} {%s} %.1f %.1f %d {%s} {%s}" $level [$net getName] $driver $master \
      $x $y [llength $loads] [join $layers " "] [join [lrange [lsort $loads] 0 3] " "]]
    incr count
  }
  set front $next
}
if {$count < 2} {
  puts "HTREE ERROR no H-tree cell below the clk pin"
  exit 1
}
puts "HTREE END"
