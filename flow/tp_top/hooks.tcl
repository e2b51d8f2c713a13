# ============================================================================
# hooks.tcl  Top steps in the shared routing and final stages
# ============================================================================

source flow/tp_top/fences.tcl
source flow/tp_top/htree.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Clock wires are estimated on the H-tree's layers
set clock_wire_layers $htree_layers

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# New cells join a fence before each legalization, as in placement. The
# detailed placer takes no padding with fences.
proc legalize {} {
  adopt_into_fences
  pull_into_fences
  detailed_placement -max_displacement {54 54}
}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Repair may buffer at the top and aims at the setup margin itself
set eco_setup_aim      0.0
set eco_repair_options {}

proc eco_edits {} {
  global reset_sync_stage
  set block [ord::get_db_block]

  # The reset synchronizer's output net also carries its scan link, and the
  # buffers that repair put on that net ran the reset out to the far SI pin
  # and back (150 ps at SS). Those buffers go, and the link gets a buffer of
  # its own beside the flop.
  set sync [$block findInst $reset_sync_stage]
  set reset_net [[$sync findITerm QN] getNet]
  set link_buffers {}
  set front [list $reset_net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend link_buffers [$inst getName]
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  if {[llength $link_buffers]} {
    remove_buffers {*}$link_buffers
  }
  utl::info FLW 229 "[llength $link_buffers] buffers removed from the reset synchronizer's output"
}

# The link's buffer and net are made once the incremental route has started
proc eco_new_nets {} {
  global reset_sync_stage scan_port_buffer
  set block [ord::get_db_block]
  set sync [$block findInst $reset_sync_stage]
  set reset_net [[$sync findITerm QN] getNet]
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      set link [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] reset_sync_scan_link]
      $link setLocation {*}[$sync getLocation]
      $link setPlacementStatus PLACED
      [$sync getGroup] addInst $link
      [$link findITerm A] connect $reset_net
      set link_net [odb::dbNet_create $block reset_sync_scan_link_net]
      [$link findITerm Y] connect $link_net
      $iterm disconnect
      $iterm connect $link_net
      utl::info FLW 344 "scan link of the reset synchronizer to [[$iterm getInst] getName]"
    }
  }
}

# After the swaps, timing repair takes only a corner that still misses, to
# keep the round's reroute small
proc eco_repair {} {
  global setup_margin hold_margin eco_repair_options repair_design_options
  repair_design {*}$repair_design_options
  set kinds {}
  if {[sta::worst_slack -corner slow -max] < $setup_margin} {
    lappend kinds -setup
  }
  if {[sta::worst_slack -corner fast -min] < 0.0} {
    lappend kinds -hold
  }
  if {[llength $kinds]} {
    repair_timing {*}$kinds -setup_margin $setup_margin -hold_margin $hold_margin \
      -repair_tns 100 -verbose {*}$eco_repair_options
  }
}

# ----------------------------------------------------------------------------
# Final stage
# ----------------------------------------------------------------------------
# The top's own two chains. The partitions' chains pass through the top on
# plain nets.
set scan_chain_ports {10 11}

# global_connect leaves the supply pins of dont_touch cells (the H-tree)
# alone, so those are tied here
proc final_supplies {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        $inst setDoNotTouch 0
        $iterm connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
        $inst setDoNotTouch 1
      }
    }
  }
}

# A partition's tap buffer carries its tap net's name and takes a suffix
proc final_names {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match clock_u_* [$inst getName]] && [$block findNet [$inst getName]] ne "NULL"} {
      $inst rename [$inst getName]_cell
    }
  }
}

# Tap arrivals and the spread of the top's own registers, on the extracted
# parasitics. Partition registers are not in this database, so skew and
# insertion across the levels come from flat timing.
proc final_reports {} {
  global build_dir
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set taps {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^clock_(tap_(west|east|centre|south)|u_(slice_[0-3]|alloc))$} $name] && [$net getSigType] eq "CLOCK"} {
      lappend taps $name
    }
  }

  set clock_report [open $build_dir/reports/final.clock.rpt w]
  foreach corner {slow fast} {
    set arrivals {}
    foreach name [lsort $taps] {
      set arrival [tap_arrival_ps $name $corner]
      lappend arrivals $arrival
      puts $clock_report [format "%-5s tap %-22s %7.1f ps" $corner $name $arrival]
    }
    puts $clock_report [format "%-5s tap spread %.1f ps" $corner \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    set registers {}
    set pclk_net [[$block findBTerm pclk] getNet]
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]
          && [buffered_root [[$inst findITerm CLK] getNet]] ne $pclk_net} {
        lappend registers [clock_arrival_ps "[$inst getName]/CLK" $corner]
      }
    }
    puts $clock_report [format "%-5s top clk registers %d, arrival %.1f to %.1f ps, mean %.1f ps" $corner \
      [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
      [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]
  }
  close $clock_report
}

# The net above a chain of buffers: the pclk registers hang on pclk's own
# tree, so they are told from the clk registers by the root of their clock
proc buffered_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"
         && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
