# ============================================================================
# check_flow.tcl  Constraints, macros and supplies of a placed partition
# ============================================================================

# Loading stops on any constraint that matches nothing
source flow/scripts/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "7_dpl"}]
open_stage $stage

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

# ----------------------------------------------------------------------------
# Every endpoint constrained
# ----------------------------------------------------------------------------
# OpenSTA passes no edge through a clock gate whose test enable is held high,
# so in shift mode the registers behind the gates read as unclocked. Only
# those are excused, and only in that mode.
set excused [dict create]
if {$::sdc_mode eq "shift"} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        foreach pin [[$iterm getInst] getITerms] {
          set instance [string map {\\ {}} [[$iterm getInst] getName]]
          dict set excused $instance/[[$pin getMTerm] getName] 1
        }
      }
    }
  }
}

utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]

set heading {}
set excused_count 0
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} continue
  if {![regexp {^  (\S+)$} $line -> pin]} continue
  if {[dict exists $excused [string map {\\ {}} $pin]]} {
    incr excused_count
    continue
  }
  lappend failures "constraints ($::sdc_mode): $heading $pin"
}
if {$excused_count} {
  utl::info FLW 401 "$excused_count pins behind clock gates held open by scan_en excused in shift mode"
}

# ----------------------------------------------------------------------------
# Macros legal
# ----------------------------------------------------------------------------
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name: status [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name: orientation [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name: off the manufacturing grid at $x $y"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
}

# Before detailed placement only the macros and taps are legal, so the
# standard cells' legality and their rail connections are judged from 7_dpl on
set legal [expr {$stage ni {2_floorplan 3_pdn 4_scan 5_taps 6_gpl}}]
if {$legal && [catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies connected
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
    }
  }
}

# Each macro's supply straps carry vias from the grid
foreach inst $macros {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || $net eq "NULL"} continue
    set vias 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
            [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] has no via from the grid"
    }
  }
}

foreach net {VDD VSS} {
  set options [expr {$legal ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net {*}$options} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 400 "check_flow: [llength $failures] failures on $level $stage in mode $::sdc_mode"
}
utl::info FLW 402 "check_flow: $level $stage passes in mode $::sdc_mode"
