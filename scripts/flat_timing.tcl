# ============================================================================
# flat_timing.tcl  Slack of the whole hierarchy at one corner and mode
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]
report_annotation

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
puts "FIGURE setup_wns [sta::worst_slack -max]"
puts "FIGURE setup_tns [sta::total_negative_slack -max]"
puts "FIGURE hold_wns [sta::worst_slack -min]"
puts "FIGURE hold_tns [sta::total_negative_slack -min]"
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(CHECK_REPORT)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(CHECK_REPORT)

# ----------------------------------------------------------------------------
# Hold between partitions
# ----------------------------------------------------------------------------
# Every path that crosses a partition's boundary passes one of its pins. The
# worst hold path through them is kept for each endpoint, and a path counts
# when it starts and ends in different partitions or the top.
proc owner {pin} {
  set name [get_full_name $pin]
  set first [lindex [split $name /] 0]
  if {$first in $::env(CHECK_PARTITIONS) && [string first / $name] > 0} {
    return $first
  }
  return top
}

# The launching register's clock pin, or the input port
proc startpoint {path} {
  set pins [$path pins]
  set start [lindex $pins 0]
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      set start $pin
    }
  }
  return $start
}

set worst [dict create]
foreach instance $::env(CHECK_PARTITIONS) {
  set boundary [get_pins -of_objects [get_cells $instance]]
  set ends [find_timing_paths -path_delay min -through $boundary \
              -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack > 1e20} continue
    set endpoint [get_full_name [$end pin]]
    set from [owner [startpoint [$end path]]]
    set to   [owner [$end pin]]
    if {$from eq $to} continue
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
      dict set worst $endpoint [list $slack $from $to]
    }
  }
}

set pairs [dict create]
dict for {endpoint entry} $worst {
  lassign $entry slack from to
  set key "$from $to"
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list 0 $slack 0 $endpoint]
  }
  lassign [dict get $pairs $key] count least failing where
  incr count
  if {$slack < $least} {
    set least $slack
    set where $endpoint
  }
  if {$slack < 0} {
    incr failing
  }
  dict set pairs $key [list $count $least $failing $where]
}
dict for {key entry} $pairs {
  puts "PAIR $key $entry"
}
puts "DONE"
