# ============================================================================
# cts.tcl  Top H-tree, region trees and timing repair
# ============================================================================

source flow/scripts/load_corners.tcl
source flow/tp_top/backend.tcl
source flow/tp_top/fences.tcl
source flow/tp_top/htree.tcl
open_stage 8_stitch

set block [ord::get_db_block]
set db    [ord::get_db]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer

# The H-tree runs on M6 and M7, and the region trees' own nets are estimated
# on the same layers, which the router gives them above their leaves
set_wire_rc -clock -layers $htree_layers

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach name {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_alloc} {
  set boxes($name) [[$block findInst $name] getBBox]
}
set clock_port [$block findBTerm clk]
lassign [box_centre [[lindex [$clock_port getBPins] 0] getBBox]] trunk_x pin_y

# The junctions lie on the middle rows of the band channels, and the tree
# forks where the trunk passes the lower one
set lower_y [expr {([$boxes(u_slice_1) yMax] + [$boxes(u_alloc) yMin]) / 2}]
set upper_y [expr {([$boxes(u_alloc) yMax] + [$boxes(u_slice_0) yMin]) / 2}]
set strip_y [expr {([$core yMin] + [$boxes(u_slice_1) yMin]) / 2}]
set centre_y [expr {([$boxes(u_slice_1) yMin] + [$boxes(u_slice_1) yMax]) / 2}]
set root_y  [expr {[$core yMin] + 2 * $row_height}]
set west_x  [expr {([$core xMin] + [$boxes(u_slice_1) xMin]) / 2}]
set east_x  [expr {([$boxes(u_slice_3) xMax] + [$core xMax]) / 2}]

# ----------------------------------------------------------------------------
# Sinks by tap
# ----------------------------------------------------------------------------
# Each partition has a tap of its own. The top's registers and clock gates
# are grouped by the fence that holds them: west and east station columns,
# the middle stations of the central channels, and the south strip.
set region_of_fence {
  west_north west  west_south west
  east_north east  east_middle east  east_south east
  center_north centre  center_south centre
  south south
}
set clock_net [$clock_port getNet]
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend sinks [$inst getName] $iterm
    continue
  }
  set group [$inst getGroup]
  if {$group eq "NULL" || ![dict exists $region_of_fence [$group getName]]} {
    utl::error FLW 251 "clock sink [$inst getName] lies in no station or strip fence"
  }
  dict lappend sinks [dict get $region_of_fence [$group getName]] $iterm
}
dict for {tap iterms} $sinks {
  foreach iterm $iterms {
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------
# Pin, root buffer in the strip, trunk up the central channel on M7, one
# junction buffer in each band channel, then one branch buffer a tap beside
# its junction and the tap buffer at the end of the branch's M6 run.
# Partition taps stand in the channel beside the partition's clk pin, and no
# buffer stands on a partition.
set trunk [add_clock_buffer clock_root $htree_buffer $clock_net clock_trunk $trunk_x $root_y]
set forks(lower) [add_clock_buffer clock_junction_lower $htree_buffer $trunk clock_fork_lower $trunk_x $lower_y]
set forks(upper) [add_clock_buffer clock_junction_upper $htree_buffer $trunk clock_fork_upper $trunk_x $upper_y]

proc pin_x {instance} {
  return [lindex [box_centre [[[[ord::get_db_block] findInst $instance] findITerm clk] getBBox]] 0]
}

# Tap, junction, tap buffer position
set taps [list \
  u_slice_0 upper [list [pin_x u_slice_0] $upper_y] \
  u_slice_2 upper [list [pin_x u_slice_2] $upper_y] \
  u_alloc   upper [list [pin_x u_alloc]   $upper_y] \
  centre    lower [list $trunk_x          $centre_y] \
  u_slice_1 lower [list [pin_x u_slice_1] $lower_y] \
  u_slice_3 lower [list [pin_x u_slice_3] $lower_y] \
  west      lower [list $west_x           $lower_y] \
  east      lower [list $east_x           $lower_y] \
  south     lower [list $trunk_x          $strip_y]]

set htree_cells [list clock_root clock_junction_lower clock_junction_upper]
set tap_nets [dict create]
set offset 0
foreach {tap junction place} $taps {
  if {![dict exists $sinks $tap]} {
    utl::error FLW 252 "tap $tap has no sinks"
  }
  set partition [string match u_* $tap]
  set tap_net_name [expr {$partition ? "clock_$tap" : "clock_tap_$tap"}]

  # Branch buffers stand side by side along the junction's row
  set branch_x [expr {$trunk_x + (($offset % 2) ? 1 : -1) * (1 + $offset / 2) * [to_dbu 1.0]}]
  incr offset
  set branch [add_clock_buffer clock_branch_$tap $htree_buffer $forks($junction) clock_branch_${tap}_net \
                $branch_x [expr {$junction eq "lower" ? $lower_y : $upper_y}]]
  set tap_net [add_clock_buffer clock_$tap $htree_buffer $branch $tap_net_name {*}$place]
  lappend htree_cells clock_branch_$tap clock_$tap
  dict set tap_nets $tap $tap_net_name

  foreach iterm [dict get $sinks $tap] {
    $iterm connect $tap_net
  }
  utl::info FLW 253 [format "tap %-9s %5d sinks, buffer at %.1f %.1f um" $tap \
    [llength [dict get $sinks $tap]] {*}[lmap value $place {to_um $value}]]
}

# A buffer that stands in a fence joins it, since a fenced row takes no
# other cell; the junctions and branches stand in free rows of the channels
foreach name $htree_cells {
  set inst [$block findInst $name]
  lassign [box_centre [$inst getBBox]] x y
  foreach region [$block getRegions] {
    set area [lindex [$region getBoundaries] 0]
    if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
      [$block findGroup [$region getName]] addInst $inst
    }
  }
}

# The H-tree is legalized once and then held, so that fence adoption and
# later legalization leave it in place
foreach name $htree_cells {
  [$block findInst $name] setPlacementStatus PLACED
}
detailed_placement -max_displacement {20 20}
foreach name $htree_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Region trees
# ----------------------------------------------------------------------------
# Each region of the top gets its own tree below its tap net, and so does
# every station clock gate below it, since a gated net gets a tree only if
# it is listed
set region_nets {}
set gated_nets {}
foreach {tap junction place} $taps {
  if {[string match u_* $tap]} continue
  lappend region_nets [dict get $tap_nets $tap]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[output_iterm $inst] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
utl::info FLW 254 "region trees below [llength $region_nets] taps and [llength $gated_nets] clock gates"

# pclk clocks only the APB bridge's side in the south strip and gets a plain
# tree from its pin
set pclk_net [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -clk_nets [join [concat $region_nets $gated_nets [list $pclk_net]] " "] -sink_clustering_enable

adopt_into_fences
pull_into_fences
detailed_placement -max_displacement {54 54}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Groups of registers within each region
# ----------------------------------------------------------------------------
# A region's registers fall into groups that the tree builder balances only
# coarsely: those that a leaf net of the region tree clocks directly, and
# those below each station lane's clock gate, whose own tree comes on top of
# the gate's delay. Each group more than half a step before its region's
# latest group goes behind one more buffer (at its registers' centre, or
# ahead of its gate's clock pin). The latest group is taken once, before any
# buffer is added. Taken again at every step, the mark would climb as each
# delayed group passed it.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Region, pins to delay, registers to measure
set balance_groups {}
foreach {tap junction place} $taps {
  if {[string match u_* $tap]} continue
  foreach net [region_tree_nets [dict get $tap_nets $tap]] {
    if {[llength [set sinks [register_sinks $net]]]} {
      lappend balance_groups [list $tap $sinks $sinks]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        set gated {}
        foreach gated_net [region_tree_nets [[[output_iterm $inst] getNet] getName]] {
          lappend gated {*}[register_sinks $gated_net]
        }
        if {[llength $gated]} {
          lappend balance_groups [list $tap [list $iterm] $gated]
        }
      }
    }
  }
}
utl::info FLW 261 "[llength $balance_groups] register groups in the top's regions"

set latest [dict create]
for {set step 0} {$step < $gate_balance_limit} {incr step} {
  sta::worst_slack_cmd max
  set means {}
  foreach group $balance_groups {
    lassign $group tap pins sinks
    set mean [pins_mean_ps $sinks slow]
    lappend means $mean
    if {$step == 0 && (![dict exists $latest $tap] || $mean > [dict get $latest $tap])} {
      dict set latest $tap $mean
    }
  }
  set delayed 0
  foreach group $balance_groups mean $means {
    lassign $group tap pins sinks
    if {$mean < [dict get $latest $tap] - $gate_balance_step / 2} {
      delay_sinks $pins $gate_balance_buffer clock_balance_${step}_$delayed
      incr delayed
    }
  }
  dict for {tap value} $latest {
    set values [lmap group $balance_groups mean $means {
      expr {[lindex $group 0] eq $tap ? $mean : [continue]}
    }]
    utl::info FLW 260 [format "group balance %d: region %-6s groups %.1f to %.1f ps at SS, mark %.1f ps" \
      $step $tap [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $value]
  }
  if {!$delayed} break
  utl::info FLW 262 "group balance $step: $delayed groups behind one more buffer"
  estimate_parasitics -placement
}
adopt_into_fences
pull_into_fences
detailed_placement -max_displacement {54 54}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Region insertion
# ----------------------------------------------------------------------------
# A region tree is far shallower than a partition's, so each region gets a
# chain of buffers after its tap until its registers' mean arrival reaches
# the partitions' common insertion target (partition_insertion), the mean
# arrival after the clk pin that both partitions' tree stages aim at.
proc delay_region {tap master} {
  set block [ord::get_db_block]
  set tap_net [$block findNet clock_tap_$tap]
  set loads [lmap iterm [$tap_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set driver [$block findInst clock_$tap]
  set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_delay_${tap}_*]]
  set name clock_delay_${tap}_$count
  lassign [$driver getLocation] x y
  set net [add_clock_buffer $name $master $tap_net ${name}_net [expr {$x + [to_dbu 1.0]}] $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set group [$driver getGroup]
  if {$group ne "NULL"} {
    $group addInst [$block findInst $name]
  }
}

foreach {tap junction place} $taps {
  if {[string match u_* $tap]} continue
  for {set step 0} {$step < $region_delay_limit} {incr step} {
    sta::worst_slack_cmd max
    set tap_ps  [tap_arrival_ps clock_tap_$tap slow]
    set mean_ps [sink_mean_ps clock_tap_$tap slow]
    if {$mean_ps - $tap_ps >= $partition_insertion - $region_delay_step / 2} break
    delay_region $tap $region_delay_buffer
    estimate_parasitics -placement
  }

  # The last buffer of the chain takes the size that comes nearest
  if {$step > 0} {
    set last clock_delay_${tap}_[expr {$step - 1}]
    set best {}
    foreach master $region_delay_sizes {
      replace_cell $last $master
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set tap_ps  [tap_arrival_ps clock_tap_$tap slow]
      set mean_ps [sink_mean_ps clock_tap_$tap slow]
      set miss [expr {abs($mean_ps - $tap_ps - $partition_insertion)}]
      if {$best eq {} || $miss < [lindex $best 0]} {
        set best [list $miss $master $mean_ps]
      }
    }
    replace_cell $last [lindex $best 1]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set tap_ps  [tap_arrival_ps clock_tap_$tap slow]
    set mean_ps [sink_mean_ps clock_tap_$tap slow]
  }
  utl::info FLW 259 [format "region %-6s %d delay buffers, registers %.1f ps after the tap at SS" \
    $tap $step [expr {$mean_ps - $tap_ps}]]
}
adopt_into_fences
detailed_placement -max_displacement {54 54}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tap matching
# ----------------------------------------------------------------------------
# Every branch starts with the strongest buffers, so a tap can only be made
# later. Each branch buffer, which drives its branch's wire, takes the size
# that brings its tap nearest the latest tap's arrival at both SS and FF. The
# delay does not fall steadily with the size, so every size is tried, each on
# fresh parasitics, since replace_cell drops those of its nets.
proc tap_arrivals {} {
  global taps tap_nets
  sta::worst_slack_cmd max
  set found {}
  foreach {tap junction place} $taps {
    dict set found $tap [list [tap_arrival_ps [dict get $tap_nets $tap] slow] \
                              [tap_arrival_ps [dict get $tap_nets $tap] fast]]
  }
  return $found
}

proc report_taps {label arrivals} {
  foreach corner {0 1} name {SS FF} {
    set values [lmap {tap pair} $arrivals {lindex $pair $corner}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    utl::info FLW 257 [format "%s taps at %s: %.1f to %.1f ps, spread %.1f ps" $label $name $low $high [expr {$high - $low}]]
  }
  dict for {tap pair} $arrivals {
    utl::info FLW 258 [format "  %-9s SS %6.1f  FF %6.1f" $tap {*}$pair]
  }
}

proc measured_pair {net_name} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [list [tap_arrival_ps $net_name slow] [tap_arrival_ps $net_name fast]]
}

foreach name $htree_cells {
  [$block findInst $name] setPlacementStatus PLACED
}
set arrivals [tap_arrivals]
report_taps "unmatched" $arrivals
set target_slow [tcl::mathfunc::max {*}[lmap {tap pair} $arrivals {lindex $pair 0}]]
set target_fast [tcl::mathfunc::max {*}[lmap {tap pair} $arrivals {lindex $pair 1}]]

foreach {tap junction place} $taps {
  lassign [dict get $arrivals $tap] slow fast
  set best [list [expr {max(abs($slow - $target_slow), abs($fast - $target_fast))}] $htree_buffer]
  foreach master $htree_branch_sizes {
    if {$master eq $htree_buffer} continue
    replace_cell clock_branch_$tap $master
    lassign [measured_pair [dict get $tap_nets $tap]] slow fast
    set miss [expr {max(abs($slow - $target_slow), abs($fast - $target_fast))}]
    if {$miss < [lindex $best 0]} {
      set best [list $miss $master]
    }
  }
  replace_cell clock_branch_$tap [lindex $best 1]
}
estimate_parasitics -placement
report_taps "matched" [tap_arrivals]

# The supplies are tied before dont_touch, which global_connect respects
detailed_placement -max_displacement {20 20}
global_connect
foreach name $htree_cells {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets [[[output_iterm $inst] getNet] getName]]
}

# H-tree wires at the minimum width and twice the spacing of their layers.
# The wider space lowers the coupling from signal wires beside the branches,
# which spreads the routed taps. A doubled width would break the deck's rule
# against M6 vertical and M7 horizontal wires at an even multiple of the
# minimum width (M6.W.3).
set tech [$db getTech]
set ndr_widths {}
set ndr_spacings {}
foreach name $htree_layers {
  set layer [$tech findLayer $name]
  set dbu [$tech getDbUnitsPerMicron]
  lappend ndr_widths   $name [expr {double([$layer getWidth]) / $dbu}]
  lappend ndr_spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name htree_1w2s -width $ndr_widths -spacing $ndr_spacings
assign_ndr -ndr htree_1w2s -net clk
foreach name $htree_cells {
  assign_ndr -ndr htree_1w2s -net [[[output_iterm [$block findInst $name]] getNet] getName]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The SDC is read again now that the tree exists, so that the port budgets
# count from the registers' mean arrival
read_constraints
estimate_parasitics -placement
report_taps "final" [tap_arrivals]

repair_design {*}$repair_design_options
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  -repair_tns 100 -verbose

adopt_into_fences
pull_into_fences
detailed_placement -max_displacement {54 54}
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_taps "after repair" [tap_arrivals]

save_stage 9_cts
