# ============================================================================
# check_floorplan.tcl  Placed partition against floorplan and scan targets
# ============================================================================

set level        $::env(LEVEL)
set build_dir    $::env(BUILD_DIR)
set stage        [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "7_dpl"}]
source flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Pin sides at R0, by port pattern, first match wins. The slice's macros of
# a pair stand back to back, the allocator's face each other.
set targets {
  tp_slice {
    utilization 0.52
    pairs       back_to_back
    sides {
      rec_in*        west
      rec_out*       east
      *              south
    }
  }
  tp_alloc {
    utilization 0.54
    pairs       facing
    sides {
      evt_0*         north
      evt_1*         north
      evt_4*         north
      evt_5*         north
      evt_*          south
      quota_*        east
      clk            north
      *              south
    }
  }
}
set target_utilization [dict get $targets $level utilization]
set target_sides       [dict get $targets $level sides]
set target_pairs       [dict get $targets $level pairs]
set top_layer          M5
set macro_orients      {R0 MY}
set min_halo           1.0
set utilization_slack  0.005

read_db $build_dir/$stage.odb
set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set dbu      [$block getDbUnitsPerMicron]
set failures {}
set passes   {}

proc check {condition pass fail} {
  upvar failures failures passes passes
  if {[uplevel 1 [list expr $condition]]} {
    lappend passes $pass
  } else {
    lappend failures $fail
  }
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------
check {abs($core_utilization - $target_utilization) < 1e-6} \
  "settings: core_utilization $core_utilization" \
  "settings: core_utilization $core_utilization, target $target_utilization"

set figures [dict create]
set metrics [open $build_dir/reports/2_floorplan.metrics]
while {[gets $metrics line] >= 0} {
  dict set figures {*}$line
}
close $metrics
set start [expr {[dict get $figures util_pct] / 100.0}]
check {abs($start - $target_utilization) <= $utilization_slack} \
  "floorplan: starting utilization [format %.2f%% [expr {100 * $start}]]" \
  "floorplan: starting utilization [format %.2f%% [expr {100 * $start}]], target [expr {100 * $target_utilization}]%"

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
check {abs($core_area - [dict get $figures core_area]) < 0.5} \
  "core: the floorplan's [format %.1f $core_area] um2" \
  "core: [format %.1f $core_area] um2 differs from the floorplan's [dict get $figures core_area] um2"

# ----------------------------------------------------------------------------
# Macros: orientation, keep-outs and pairs
# ----------------------------------------------------------------------------
check {$macro_halo >= $min_halo} \
  "settings: macro halo $macro_halo um" \
  "settings: macro halo $macro_halo um, under $min_halo um"

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo    [expr {round($macro_halo * $dbu)}]
set channel [expr {round($macro_channel * $dbu)}]
set snap    [expr {round(0.1 * $dbu)}]

foreach inst $macros {
  set name [$inst getName]
  check {[$inst getOrient] in $macro_orients} \
    "macro $name: [$inst getOrient]" \
    "macro $name: orientation [$inst getOrient], allowed $macro_orients"
}

# No row, and once the cells are legal no standard cell, inside a macro's
# halo. Global placement may still leave cells there for the legalizer.
set legal [expr {$stage ni {2_floorplan 3_pdn 4_scan 5_taps 6_gpl}}]
proc inside_halo {box macros halo} {
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      return $macro
    }
  }
  return {}
}

set keepout_rows 0
foreach row [$block getRows] {
  set macro [inside_halo [$row getBBox] $macros $halo]
  if {$macro ne {}} {
    incr keepout_rows
    if {$keepout_rows <= 5} {
      lappend failures "keep-out: row [$row getName] inside the halo of [$macro getName]"
    }
  }
}
check {$keepout_rows == 0} \
  "keep-out: no row within $macro_halo um of a macro" \
  "keep-out: $keepout_rows rows within $macro_halo um of a macro"

set keepout_cells 0
foreach inst [$block getInsts] {
  if {!$legal || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set macro [inside_halo [$inst getBBox] $macros $halo]
  if {$macro ne {}} {
    incr keepout_cells
    if {$keepout_cells <= 5} {
      lappend failures "keep-out: [$inst getName] inside the halo of [$macro getName]"
    }
  }
}
if {$legal} {
  check {$keepout_cells == 0} \
    "keep-out: no cell within $macro_halo um of a macro" \
    "keep-out: $keepout_cells cells within $macro_halo um of a macro"
}

# Each register file has a partner across a reserved channel. An R0 macro
# has its pins on its west edge and an MY macro on its east edge, so a facing
# pair has the MY macro west and a pair back to back has it east.
set west_orient [expr {$target_pairs eq "facing" ? "MY" : "R0"}]
set east_orient [expr {$target_pairs eq "facing" ? "R0" : "MY"}]
set pairing     [expr {$target_pairs eq "facing" ? "faces" : "stands back to back with"}]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set partner {}
  foreach other $macros {
    if {$other eq $inst || [[$other getMaster] getName] ne "fakeregfile_128x64"} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin]} continue
    if {[$inst getOrient] eq $east_orient && [$other getOrient] eq $west_orient &&
        abs([$box xMin] - [$other_box xMax] - $channel) <= $snap} {
      set partner $other
    }
    if {[$inst getOrient] eq $west_orient && [$other getOrient] eq $east_orient &&
        abs([$other_box xMin] - [$box xMax] - $channel) <= $snap} {
      set partner $other
    }
  }
  check {$partner ne {}} \
    "pair: [$inst getName] $pairing [expr {$partner eq {} ? {} : [$partner getName]}]" \
    "pair: [$inst getName] has no partner that $pairing it across $macro_channel um"
  if {$partner eq {}} continue

  # The channel is held free of logic
  set left  [expr {min([$box xMax], [[$partner getBBox] xMax])}]
  set right [expr {max([$box xMin], [[$partner getBBox] xMin])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area xMin] <= $left && [$area xMax] >= $right &&
        [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  check {$covered} \
    "channel: soft blockage beside [$inst getName]" \
    "channel: no soft blockage over the channel of [$inst getName]"
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set wrong_side 0
set wrong_layer 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set expected {}
  foreach {pattern side} $target_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set sides {}
      if {[$box xMin] == [$die xMin]} { lappend sides west }
      if {[$box xMax] == [$die xMax]} { lappend sides east }
      if {[$box yMin] == [$die yMin]} { lappend sides south }
      if {[$box yMax] == [$die yMax]} { lappend sides north }
      if {$expected ni $sides} {
        incr wrong_side
        lappend failures "pin $name: on [expr {$sides eq {} ? {no edge} : $sides}], target $expected"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr wrong_layer
        lappend failures "pin $name: on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}
check {$wrong_side == 0} "pins: every pin on its side" "pins: $wrong_side pins off their side"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
check {[[$tech findLayer $max_routing_layer] getRoutingLevel] <= $top_level} \
  "settings: routing up to $max_routing_layer" \
  "settings: routing up to $max_routing_layer, above $top_layer"
check {[$block getMaxRoutingLayer] <= $top_level} \
  "database: signal routing up to level [$block getMaxRoutingLayer]" \
  "database: signal routing up to level [$block getMaxRoutingLayer], above $top_layer"

set high_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_supply
      }
    }
  }
}
check {$high_supply == 0} \
  "supply: grid up to $top_layer" \
  "supply: $high_supply grid shapes above $top_layer"
check {$wrong_layer == 0} "pins: every pin up to $top_layer" "pins: $wrong_layer pins above $top_layer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Every register is a scan flop whose SE pin reaches scan_en through buffers
set scan_enable [[$block findBTerm scan_en] getNet]
set plain 0
set loose 0
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain
    if {$plain <= 5} {
      lappend failures "scan: [$inst getName] is a plain $master"
    }
  }
  if {![string match SDF* $master]} continue
  incr flops
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$depth < 16 && $net ne $scan_enable && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne $scan_enable} {
    incr loose
    if {$loose <= 5} {
      lappend failures "scan: [$inst getName]/SE does not reach scan_en"
    }
  }
}
check {$plain == 0 && $flops > 0} \
  "scan: all $flops registers are scan flops" \
  "scan: $plain plain registers"
check {$loose == 0} \
  "scan: every SE pin on scan_en" \
  "scan: $loose SE pins off scan_en"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach pass $passes {
  puts "PASS $pass"
}
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 300 "check_floorplan: [llength $failures] failures on $level $stage"
}
utl::info FLW 301 "check_floorplan: $level $stage passes"
