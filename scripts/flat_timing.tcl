# ============================================================================
# flat_timing.tcl  Slack of the whole hierarchy at one corner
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
proc owner {name} {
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
    set from [owner [get_full_name [startpoint [$end path]]]]
    set to   [owner [get_full_name [$end pin]]]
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

# ----------------------------------------------------------------------------
# Port budget reference
# ----------------------------------------------------------------------------
# Every port delay as the timer holds it, counted by its clock and by the
# register that it counts from ("none" for the clock's ideal edge)
set written [file join [file dirname $::env(CHECK_REPORT)] constraints.sdc]
write_sdc -no_timestamp $written
set references [dict create]
set scan_ports [dict create]
set channel [open $written]
foreach line [split [read $channel] \n] {
  if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line -> clock port]} continue
  if {[regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $line -> pin]} {
    dict incr references "$clock [owner $pin] $pin"
  } else {
    dict incr references "$clock none -"
  }
  if {$clock eq "clk" && [string match scan_* $port]} {
    dict set scan_ports $port 1
  }
}
close $channel
dict for {key count} $references {
  puts "REFERENCE $key $count"
}

# ----------------------------------------------------------------------------
# Scan ports under the multicycle
# ----------------------------------------------------------------------------
# The top gives the clk chains' ports ten cycles in func. That holds only if
# each scan input reaches nothing but SI pins whose flop has SE held at 0, and
# each scan output is driven by one register alone.
if {$::env(CHECK_MODE) eq "func"} {
  set inputs 0
  set ends 0
  set deselected 0
  set outputs 0
  set starts 0
  set registers 0
  foreach name [dict keys $scan_ports] {
    set port [get_ports $name]
    if {[string match scan_in* $name]} {
      incr inputs
      foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
                     -endpoint_path_count 1] {
        incr ends
        set pin [$end pin]
        if {![string match */SI [get_full_name $pin]]} continue
        set enable [sta::find_pin "[get_full_name [$pin instance]]/SE"]
        if {$enable ne "NULL" && $enable ne "" && [sta::pin_sim_logic_value $enable] eq "0"} {
          incr deselected
        }
      }
    } elseif {[string match scan_out* $name]} {
      incr outputs
      foreach end [find_timing_paths -to $port -path_delay max -group_path_count 100000 \
                     -endpoint_path_count 100000 -unique_paths_to_endpoint] {
        incr starts
        incr registers [get_property [startpoint [$end path]] is_register_clock]
      }
    }
  }
  puts "SCAN $inputs $ends $deselected $outputs $starts $registers"
}
puts "DONE"
