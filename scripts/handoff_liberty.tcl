# ============================================================================
# handoff_liberty.tcl  Port slack of a netlist or its Liberty view
# ============================================================================

set side $::env(HANDOFF_SIDE)

suppress_msg 1212
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Final netlist, or a wrapper around the view
# ----------------------------------------------------------------------------
if {$side eq "netlist"} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_DESIGN)
  read_spef $::env(HANDOFF_SPEF)
} else {
  read_liberty -max $::env(HANDOFF_VIEW)
  read_liberty -min $::env(HANDOFF_VIEW_EARLY)
  set cell [get_lib_cells */$::env(HANDOFF_DESIGN)]
  if {![llength $cell]} {
    puts "VIEWCELL none"
    exit 1
  }
  foreach pin [get_lib_pins -of_objects $cell] {
    puts "VIEWPIN [get_full_name $pin] [get_property $pin direction]"
  }
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design handoff_wrapper
}
read_sdc $::env(HANDOFF_SDC)

# ----------------------------------------------------------------------------
# Ports against the ideal edge at the clk port
# ----------------------------------------------------------------------------
# Both sides read the same constraints without port delays or uncertainty,
# so the slack at a port is the view's arc or check itself
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend data_inputs $port
  }
}
set_input_delay  0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]

# A worst path through a memory pin rests on its typical-only view
proc through_memory {path} {
  foreach pin [$path pins] {
    if {[get_property $pin is_port]} continue
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return 1
    }
  }
  return 0
}

proc worst {direction port check} {
  set ends [find_timing_paths $direction $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  set slack none
  set memory 0
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set value [sta::time_sta_ui [$end slack]]
    if {$value > 1e20} continue
    if {$slack eq "none" || $value < $slack} {
      set slack [format %.2f $value]
      set memory [through_memory [$end path]]
    }
  }
  return [list $slack $memory]
}

foreach port $data_inputs {
  puts "PORT [get_full_name $port] input [worst -from $port max] [worst -from $port min]"
}
foreach port [all_outputs] {
  puts "PORT [get_full_name $port] output [worst -to $port max] [worst -to $port min]"
}
puts "LIBERTY END"
