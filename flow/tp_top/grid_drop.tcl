# ============================================================================
# grid_drop.tcl  Top grid static drop for design, not sign-off
# ============================================================================

set build_dir $::env(BUILD_DIR)
set out_dir   $::env(GRID_OUT)
set nets      [expr {[info exists ::env(GRID_NETS)] ? $::env(GRID_NETS) : {VDD VSS}}]
set supply_v  0.7
file mkdir $out_dir

source flow/tp_top/settings.tcl
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Grid rebuilt by the stage script
# ----------------------------------------------------------------------------
# GRID_REBUILD replaces the database's own grid by the one that pdn.tcl now
# draws, on the same placement. Signal wires go too, since the stage script
# runs before routing.
if {[info exists ::env(GRID_REBUILD)] && $::env(GRID_REBUILD)} {
  foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set grid_rebuild 1
  source [expr {[info exists ::env(GRID_SCRIPT)] ? $::env(GRID_SCRIPT) : "flow/tp_top/pdn.tcl"}]
  write_db $out_dir/grid.odb
}

# ----------------------------------------------------------------------------
# Layer resistances of the kit
# ----------------------------------------------------------------------------
# Ohm per square on routing layers and ohm per cut on via layers. The
# platform gives M8 and M9 none, so every layer is set here.
set layer_ohms {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2  M4 0.487
  V4 11.8   M5 0.463 V5 11.8   M6 0.38  V6 8.2   M7 0.401 V7 8.2
  M8 0.401  V8 6.3   M9 0.401  V9 6.3   Pad 0.401
}
dict for {layer ohms} $layer_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
# The top's cells take the power report of a sign-off run (instances.tsv).
# A partition takes the power of its own sign-off run, because the report
# holds it at zero.
set watts [dict create]
set file [open $::env(GRID_POWER)]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $file

foreach partition $partition_masters {
  set file [open $build_dir/../$partition/signoff/report.json]
  set report [read $file]
  close $file
  if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $report -> partition_mw]} {
    utl::error FLW 280 "no power_mw in the sign-off report of $partition"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      dict set watts [$inst getName] [expr {$partition_mw / 1000.0}]
    }
  }
}

# Partition outlines, which grid_drop.py needs to tell pins from straps
set file [open $out_dir/partitions.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_masters} {
    set box [$inst getBBox]
    puts $file [format "%s %.3f %.3f %.3f %.3f" [$inst getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $file

set total_w 0.0
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst $scene [dict get $watts $name]
    set total_w [expr {$total_w + [dict get $watts $name]}]
  }
}
utl::info FLW 281 [format "%.2f mW set on the instances" [expr {$total_w * 1000}]]

# ----------------------------------------------------------------------------
# Supplies and source points
# ----------------------------------------------------------------------------
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $supply_v
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# Source points of the bump file, as boxes of one strap width on M9
set sources [dict create VDD {} VSS {}]
set file [open $::env(GRID_BUMPS)]
set rail ""
while {[gets $file line] >= 0} {
  if {[regexp {^sources\.(\w+)} $line -> rail]} continue
  if {[regexp {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> layer x y]} {
    dict lappend sources $rail [list $layer $x $y]
  }
}
close $file

set source_half 0.8
foreach rail $nets {
  set net [$block findNet $rail]

  # The solver feeds a net over its pins, so the M9 pins become wires and
  # the source points become the only pin.
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net grid_source]
  }
  set pin [odb::dbBPin_create $port]
  foreach point [dict get $sources $rail] {
    lassign $point layer x y
    odb::dbBox_create $pin [$tech findLayer $layer] \
      [expr {round(($x - $source_half) * $dbu)}] [expr {round(($y - $source_half) * $dbu)}] \
      [expr {round(($x + $source_half) * $dbu)}] [expr {round(($y + $source_half) * $dbu)}]
  }
  $pin setPlacementStatus FIRM

  analyze_power_grid -net $rail -voltage_file $out_dir/$rail.voltage.csv \
    -enable_em -em_outfile $out_dir/$rail.current.csv
  if {[info exists ::env(GRID_SPICE)] && $::env(GRID_SPICE)} {
    write_pg_spice -net $rail $out_dir/$rail.sp
  }
}

# ----------------------------------------------------------------------------
# Supply shapes for the deck
# ----------------------------------------------------------------------------
# GRID_SHAPES lists every supply shape from M5 up, each via as its cuts and
# pads, and the partitions' supply pins, for grid_drop.py --gds.
if {[info exists ::env(GRID_SHAPES)]} {
  set file [open $::env(GRID_SHAPES) w]
  set layers {M5 V5 M6 V6 M7 V7 M8 V8 M9}
  foreach rail {VDD VSS} {
    foreach swire [[$block findNet $rail] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] in $layers} {
            puts $file "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] in $layers} {
            puts $file [format "%s %d %d %d %d" [[$shape getTechLayer] getName] \
              [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
              [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          }
        }
      }
    }
  }

  # Partition pins, placed by hand since the partitions stand only in R0 and MX
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partition_masters} continue
    set box    [$inst getBBox]
    set height [[$inst getMaster] getHeight]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set low  [$shape yMin]
          set high [$shape yMax]
          if {[$inst getOrient] eq "MX"} {
            lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
          }
          puts $file [format "%s %d %d %d %d" [[$shape getTechLayer] getName] \
            [expr {[$box xMin] + [$shape xMin]}] [expr {[$box yMin] + $low}] \
            [expr {[$box xMin] + [$shape xMax]}] [expr {[$box yMin] + $high}]]
        }
      }
    }
  }
  close $file
}
