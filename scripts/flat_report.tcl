# ============================================================================
# flat_report.tcl  Taps, flop clocking and crossing hold at one corner
# ============================================================================

# Flop arrivals and tap arrivals, printed as FLOPS and TAP lines
source [file join [file dirname [info script]] clock_tree.tcl]
report_annotation

# ----------------------------------------------------------------------------
# Partition of each pin
# ----------------------------------------------------------------------------
# A pin belongs to its partition copy, to the chip's pins (port) or else to
# the top's own logic, its port registers included
proc party {pin} {
  set name [get_full_name $pin]
  set first [lindex [split $name /] 0]
  if {[string first / $name] < 0} {
    return port
  }
  if {$first in $::env(CHECK_PARTITIONS)} {
    return $first
  }
  return top
}

proc launch_pin {path} {
  set pins [$path pins]
  set start [lindex $pins 0]
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      set start $pin
    }
  }
  return $start
}

# A path through a memory's pins rests on its typical-only view
proc through_memory {path} {
  foreach pin [$path pins] {
    if {[get_property $pin is_port]} continue
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Hold across every boundary
# ----------------------------------------------------------------------------
set worst [dict create]
foreach instance $::env(CHECK_PARTITIONS) {
  set boundary [get_pins -of_objects [get_cells $instance]]
  set ends [find_timing_paths -path_delay min -through $boundary \
              -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack > 1e20} continue
    set path     [$end path]
    set start    [launch_pin $path]
    set endpoint [get_full_name [$end pin]]
    set from [party $start]
    set to   [party [$end pin]]
    if {$from eq $to} continue
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
      dict set worst $endpoint [list $slack $from $to [get_full_name $start] [through_memory $path]]
    }
  }
}

set pairs [dict create]
dict for {endpoint entry} $worst {
  lassign $entry slack from to start memory
  set key [list $from $to]
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list 0 0 $slack $endpoint $start $memory]
  }
  lassign [dict get $pairs $key] count failing least where origin estimate
  incr count
  if {$slack < 0} {
    incr failing
  }
  if {$slack < $least} {
    lassign [list $slack $endpoint $start $memory] least where origin estimate
  }
  dict set pairs $key [list $count $failing $least $where $origin $estimate]
}
dict for {key entry} $pairs {
  lassign $key from to
  lassign $entry count failing least where origin estimate
  puts "PAIR $from $to $count $failing [format %.2f $least] $estimate {$where} {$origin}"
}
puts "REPORT END"
