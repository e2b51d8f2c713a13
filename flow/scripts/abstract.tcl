# ============================================================================
# abstract.tcl  LEF and Liberty views of a final level
# ============================================================================

# One session writes one view: the LEF (ABSTRACT_VIEW = lef) or the Liberty
# of one corner (slow, typical or fast). With several corners loaded,
# write_timing_model gives every view the slow corner's clock-to-output.
set design $::env(ABSTRACT_DESIGN)
set view   $::env(ABSTRACT_VIEW)
set out    $::env(ABSTRACT_OUT)
set kit    $::env(FLOW_HOME)/platforms/asap7

file mkdir $out
read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Layout view
# ----------------------------------------------------------------------------
# The partitions route on M1 to M5, so every layer that they use is closed to
# the top, and the top crosses them on M6 and M7. The top routes up to M7
# and holds its supply mesh on M8 and M9, so its view is closed on every
# layer except at the pins.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------
set corner_tag [dict get {slow SS typical TT fast FF} $view]

set flavours {}
set macros   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [$master getName] 1
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict set flavours $flavour 1
  }
}

# The kit holds two releases of some groups; these are the flow's own
foreach flavour [dict keys $flavours] {
  set threshold [dict get {R RVT L LVT SL SLVT} $flavour]
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                           SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${threshold}_${corner_tag}_nldm_$release
  }
}

# The memories have one typical view, which serves every corner. The
# partitions inside the top are timed by their own view of the corner.
foreach macro [dict keys $macros] {
  if {[info exists ::env(ABSTRACT_PARTITION_VIEWS)]} {
    read_liberty $::env(ABSTRACT_PARTITION_VIEWS)/${macro}_$view.lib
  } else {
    read_liberty $kit/lib/NLDM/$macro.lib
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The level's own SDC, with set_driving_cell idle while it is read:
# write_timing_model would count the clock port's driver into every arc, and
# the level above drives that port itself.
if {[info exists ::env(ABSTRACT_CLOCK_TREE_BUILT)] && $::env(ABSTRACT_CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
set port_drivers {}
rename set_driving_cell abstract_set_driving_cell
proc set_driving_cell {args} {
  lappend ::port_drivers $args
}

# The top applies the global cell derates to the view's arcs, so they are
# noted here as the SDC sets them
set cell_derate {early 1.0 late 1.0}
rename set_timing_derate abstract_set_timing_derate
proc set_timing_derate {args} {
  if {[llength $args] == 3 && "-cell_delay" in $args} {
    foreach edge {early late} {
      set index [lsearch -exact $args -$edge]
      if {$index >= 0} {
        dict set ::cell_derate $edge [lindex $args $index+1]
      }
    }
  }
  abstract_set_timing_derate {*}$args
}

read_sdc $::env(ABSTRACT_SDC)
rename set_driving_cell {}
rename abstract_set_driving_cell set_driving_cell
rename set_timing_derate {}
rename abstract_set_timing_derate set_timing_derate

# A floorplan-stage database has no placed cells, and its view then has no
# wire delay
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
source $kit/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} elseif {$placed} {
  estimate_parasitics -placement
} else {
  puts "abstract.tcl: $::env(ABSTRACT_ODB) has no placed cells, so the view has no wire delay"
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$view -cell_name $design \
  $out/${design}_$view.lib

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
# write_timing_model leaves out every derate and the slew that the data
# ports' drivers give, and it writes one clock-to-output arc, the late one.
# Each port is timed here with the constraints' derates and drivers, and the
# view's checks are set to what that timing asks of the pin. The arcs are
# moved so that the top's own cell derate on them gives this session's
# arrival.
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold  0 [get_clocks clk]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
foreach call $port_drivers {
  set ports [lmap port [lindex $call end] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  if {[llength $ports]} {
    set_driving_cell {*}[lrange $call 0 end-1] $ports
  }
}

# Worst figure of a port for one edge of its data. A check is taken from the
# first load on the path, because the timer puts the driving cell's delay
# on the wire to that load; the top adds that delay itself.
proc port_figure {port check rf} {
  set delay [dict get {setup max hold min late max early min} $check]
  if {$check in {setup hold}} {
    set ends [find_timing_paths -${rf}_from $port -to [get_clocks clk] -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -from [get_clocks clk] -${rf}_to $port -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1]
  }
  set figure ""
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set margin  [sta::time_sta_ui [$end margin]]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    switch $check {
      setup {
        set start [get_property [lindex [[$end path] pins] end-1] arrival_max_$rf]
        set value [expr {$margin - $latency + $arrival - $start}]
      }
      hold {
        set start [get_property [lindex [[$end path] pins] end-1] arrival_min_$rf]
        set value [expr {$margin + $latency - $arrival + $start}]
      }
      default {
        set value $arrival
      }
    }
    if {abs($value) > 1e20} continue
    if {$figure eq "" || ($check eq "early" ? $value < $figure : $value > $figure)} {
      set figure $value
    }
  }
  return $figure
}

set targets {}
foreach port $data_inputs {
  foreach check {setup hold} {
    foreach rf {rise fall} {
      set figure [port_figure $port $check $rf]
      if {$figure ne ""} {
        dict set targets [get_full_name $port] $check $rf $figure
      }
    }
  }
}
foreach port [all_outputs] {
  foreach check {late early} {
    foreach rf {rise fall} {
      set figure [port_figure $port $check $rf]
      if {$figure ne ""} {
        dict set targets [get_full_name $port] $check $rf [expr {$figure / [dict get $cell_derate $check]}]
      }
    }
  }
}

# The late arc as written, timed without derates
unset_timing_derate
set written {}
foreach port [all_outputs] {
  foreach rf {rise fall} {
    set figure [port_figure $port late $rf]
    if {$figure ne ""} {
      dict set written [get_full_name $port] $rf $figure
    }
  }
}

# ----------------------------------------------------------------------------
# Tables moved
# ----------------------------------------------------------------------------
# A check table is set to the target, and an arc table is moved by the
# target less the written arc at the constraints' load
proc moved_group {lines pin check} {
  set result {}
  set rf ""
  set in_values 0
  foreach line $lines {
    if {[regexp {^\s*(rise_constraint|cell_rise)\(} $line]} {
      set rf rise
    } elseif {[regexp {^\s*(fall_constraint|cell_fall)\(} $line]} {
      set rf fall
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set rf ""
    }
    if {[string match *values(* $line]} {
      set in_values 1
    }
    if {$in_values && $rf ne "" && [dict exists $::targets $pin $check $rf]} {
      set target [dict get $::targets $pin $check $rf]
      set parts [split $line \"]
      for {set index 1} {$index < [llength $parts]} {incr index 2} {
        set values [split [lindex $parts $index] ,]
        if {$check in {setup hold}} {
          if {[llength $values] != 1} {
            error "abstract.tcl: $pin $check table is not scalar"
          }
          set offset [expr {$target - [lindex $values 0]}]
        } else {
          set offset [expr {$target - [dict get $::written $pin $rf]}]
        }
        dict set ::moved $check "$pin $rf" $offset
        set values [lmap value $values {format %.5f [expr {[string trim $value] + $offset}]}]
        lset parts $index [join $values ,]
      }
      set line [join $parts \"]
    }
    if {$in_values && [string match *)\;* $line]} {
      set in_values 0
    }
    lappend result $line
  }
  return $result
}

# Late arcs go in the view that every reader takes, and early arcs in a copy
# that a reader can load with read_liberty -min. OpenSTA keeps one timing
# group per pin pair and type, so the two cannot share a file. Only the
# groups related to clk are moved.
proc moved_library {lines arcs name} {
  set result {}
  set pin ""
  set group {}
  set depth 0
  set kinds [dict create setup_rising setup hold_rising hold rising_edge $arcs]
  foreach line $lines {
    if {[regexp {^library\s*\(} $line]} {
      lappend result "library ($name) \{"
      continue
    }
    if {$group eq "" && [regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      lappend result $line
      continue
    }
    if {$group eq "" && ![regexp {^\s*timing\(\)\s*\{} $line]} {
      lappend result $line
      continue
    }
    lappend group $line
    incr depth [expr {[llength [split $line "\{"]] - [llength [split $line "\}"]]}]
    if {$depth > 0} continue

    set type ""
    set related ""
    regexp {timing_type\s*:\s*(\w+)\s*;} [join $group \n] -> type
    regexp {related_pin\s*:\s*"([^"]*)"} [join $group \n] -> related
    if {$related eq "clk" && [dict exists $kinds $type]} {
      lappend result {*}[moved_group $group $pin [dict get $kinds $type]]
    } else {
      lappend result {*}$group
    }
    set group {}
  }
  return [join $result \n]
}

set library $out/${design}_$view.lib
set stream [open $library]
set lines [split [read -nonewline $stream] \n]
close $stream

set moved {}
foreach {arcs file name} [list late $library ${design}_$view \
                               early $out/${design}_${view}_early.lib ${design}_${view}_early] {
  set text [moved_library $lines $arcs $name]
  set stream [open $file w]
  puts $stream $text
  close $stream
}

foreach check {setup hold late early} {
  if {![dict exists $moved $check]} continue
  set largest 0.0
  set where ""
  dict for {key offset} [dict get $moved $check] {
    if {abs($offset) > abs($largest)} {
      set largest $offset
      set where $key
    }
  }
  puts [format "abstract.tcl: %-5s tables of %4d pin edges moved, largest %+.2f ps at %s" \
          $check [dict size [dict get $moved $check]] $largest $where]
}
