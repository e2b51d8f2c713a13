# ============================================================================
# final.tcl  Filler, final database, netlist and parasitics
# ============================================================================

source flow/scripts/load_corners.tcl
source flow/$level/backend.tcl
source flow/scripts/routed.tcl
if {[file exists flow/$level/hooks.tcl]} {
  source flow/$level/hooks.tcl
}
open_stage 12_eco 1

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# Every row is filled, as the kit's deck asks
filler_placement $fill_cells
check_placement -verbose
global_connect
if {[info commands final_supplies] ne ""} {
  final_supplies
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its input port through every SI pin to its output
# port, and together the level's own chains hold every scan flop of the
# level. No chain may end on a synchronizer's first stage.

# Scan flops (by SI pin) and ports that a net reaches through buffers
proc chain_step {net} {
  set flops {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      }
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lassign [chain_step [[$inst findITerm Y] getNet]] more_flops more_ports
      lappend flops {*}$more_flops
      lappend ports {*}$more_ports
    }
  }
  return [list $flops $ports]
}

proc chain_length {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last {}
  while {1} {
    lassign [chain_step $net] flops ports
    if {[llength $flops] == 0 && "scan_out\[$index\]" in $ports} {
      if {$last ne {} && [string match $::sync_first_stage_pattern [$last getName]]} {
        utl::error FLW 232 "chain $index ends on the synchronizer stage [$last getName]"
      }
      return $length
    }
    if {[llength $flops] != 1} {
      utl::error FLW 230 "chain $index reaches [llength $flops] scan flops from net [$net getName] after $length"
    }
    incr length
    if {$length > 100000} {
      utl::error FLW 231 "chain $index loops"
    }
    set last [lindex $flops 0]
    set net [[$last findITerm QN] getNet]
  }
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {![info exists scan_chain_ports]} {
  set scan_chain_ports {0 1}
}
set lengths [lmap index $scan_chain_ports {chain_length $index}]
if {[tcl::mathop::+ {*}$lengths] != $flops} {
  utl::error FLW 233 "chains hold [join $lengths { and }] of $flops scan flops"
}
utl::info FLW 234 "scan chains of [join $lengths { and }] flops, $flops in all"

# ----------------------------------------------------------------------------
# Names and wires
# ----------------------------------------------------------------------------
# A Verilog netlist holds instances and nets in one name space, and every
# net with a load must have its wires
if {[info commands final_names] ne ""} {
  final_names
}
set clashes [lmap inst [$block getInsts] {
  if {[$block findNet [$inst getName]] eq "NULL"} continue
  $inst getName
}]
if {[llength $clashes]} {
  utl::error FLW 235 "[llength $clashes] instances share a net's name, [lindex $clashes 0] first"
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 236 "[llength $unrouted] nets have no wires, [lindex $unrouted 0] first"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
# The database and the DEF are written before extraction, which drops the
# router's patches
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

extracted_parasitics $build_dir/final.odb $build_dir/final.spef

source flow/scripts/report.tcl
report_stage final
report_corners final
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 \
    > $build_dir/reports/final.$corner.setup.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 \
    > $build_dir/reports/final.$corner.hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/reports/final.electrical.rpt

if {[info commands final_reports] ne ""} {
  final_reports
}
