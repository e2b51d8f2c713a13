# ============================================================================
# stitch.tcl  Scan chains stitched by placement
# ============================================================================

source flow/scripts/load.tcl
source flow/$level/backend.tcl
open_stage 7_dpl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Scan flops by place
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                      [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < 2 * $scan_columns} {
  utl::error FLW 180 "$count scan flops are too few for two chains"
}

# Chain 0 takes the west half and chain 1 the east half. Within a half the
# flops of one clock branch (the root or one clock gate) are linked together,
# since a link between branches carries their skew and needs hold buffers.
# Each branch is cut into an even number of columns, walked up and down in
# turn, so that every branch starts and ends at the south edge near the scan
# pins. Chain 0 walks its first branch east and chain 1 west, and each later
# branch turns back.
set half [expr {($count + 1) / 2}]
set halves [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

proc walk_columns {members columns eastward} {
  set low  [lindex $members 0 0]
  set high [lindex $members end 0]
  set width [expr {max(1, ($high - $low + 1) / double($columns))}]
  set grouped {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend grouped {}
  }
  foreach member $members {
    set column [expr {min($columns - 1, int(([lindex $member 0] - $low) / $width))}]
    if {!$eastward} {
      set column [expr {$columns - 1 - $column}]
    }
    lset grouped $column [concat [lindex $grouped $column] [list $member]]
  }
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -integer $direction -index 1 [lindex $grouped $column]] {
      lappend order [lindex $member 2]
    }
  }
  return $order
}

# Branches by the clock net at their flops, before the tree is built
proc walk_branches {members columns eastward} {
  set branches [dict create]
  foreach member $members {
    dict lappend branches [[[lindex $member 2] findITerm CLK] getNet] $member
  }
  set order {}
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $branches]] {
    lappend order {*}[walk_columns [dict get $branches $net] $columns $eastward]
    set eastward [expr {!$eastward}]
  }
  return $order
}

set chains [list [walk_branches [lindex $halves 0] $scan_columns 1] \
                 [walk_branches [lindex $halves 1] $scan_columns 0]]

# A synchronizer's first stage may feed only its second stage, so no chain
# ends on one: its output would also drive the scan output port
foreach index {0 1} {
  set chain [lindex $chains $index]
  for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
    if {![string match $sync_first_stage_pattern [[lindex $chain $last] getName]]} break
  }
  lset chains $index [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# The RTL ties scan_out low, so both ports share one tie net. Each scan
# port gets a net of its own and a buffer beside its pin, as the other ports
# got in global placement.
set buffer_master [$db findMaster $scan_port_buffer]
set buffer_width  [$buffer_master getWidth]
set row_height    [[[lindex [$block getRows] 0] getSite] getHeight]

proc pin_site {bterm} {
  global core buffer_width row_height
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $buffer_width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
  return [list $x $y]
}

proc place_buffer {name bterm} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation {*}[pin_site $bterm]
  $buffer setPlacementStatus PLACED
  return $buffer
}

foreach index {0 1} {
  [$block findBTerm "scan_out\[$index\]"] disconnect
}

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------
# SDFHx1 has only QN, so each link takes the inverted state of the flop
# before it, and shift data alternates in polarity along the chain.
if {![info exists scan_input_stages]} {
  set scan_input_stages 1
}
set chain_ends {}
foreach index {0 1} chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]

  set previous [$scan_in getNet]
  for {set stage 0} {$stage < $scan_input_stages} {incr stage} {
    set input_buffer [place_buffer scan_input${index}_$stage $scan_in]
    [$input_buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block scan_input${index}_${stage}_net]
    [$input_buffer findITerm Y] connect $previous
  }

  foreach flop $chain {
    set scan_data [$flop findITerm SI]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$flop findITerm QN]
    if {[set previous [$output getNet]] eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan_net]
      $output connect $previous
    }
  }

  lappend chain_ends $previous
  utl::info FLW 181 "chain $index: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# The tie cells that held the shift inputs have no loads left
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      set tie_net $net
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    if {[info exists tie_net] && $tie_net ne "NULL"} {
      odb::dbNet_destroy $tie_net
    }
    incr removed
  }
  unset -nocomplain tie_net
}
utl::info FLW 182 "$removed tie cells without loads removed"

# The old tie net of scan_out is gone, so its name is free again
foreach index {0 1} chain_end $chain_ends {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set output_buffer [place_buffer scan_output$index $scan_out]
  [$output_buffer findITerm A] connect $chain_end
  set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
  $scan_out connect $out_net
  [$output_buffer findITerm Y] connect $out_net
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 8_stitch
